Release 1.1
===========

Release 1.1 is built from commit ``b8324fd``. It changes the RTL (frozen at
``0812c77``), the constraints, the flow's clock tree and pin hooks, the
project's reports and the documents, for clock gating throughout, a
``cfg_clk`` from a clock gate and pins that face rows (run record "Clock
gating throughout"). The repository was cloned into an empty folder with an
empty build folder and run with an empty ``HOME``:

::

    make signoff
    signoff run signoff/ccf.toml --release

``make signoff`` rebuilt every stage at 8 threads, built the hand-off views,
ran the whole sign-off, the equivalence proof and the project scripts. The
final DEF of the clone is byte for byte the one of the working build whose
figures ``runs/signoff.csv`` records, the record check passed 20 of 20, and
the ``rebuilt`` check found the committed abstract and the two functional
models equal to the ones just built.

::

    SIGNOFF PASS ccf: 30 passed; not applicable: lock, frozen, antenna, levels   (make signoff, clean clone)
    SIGNOFF PASS ccf: 30 passed; not applicable: lock, frozen, antenna, levels   (--release, clean clone)
    project_checks: 1 open items listed in signoff/pending
    12 passed, 0 failed

The clean clone has no copy of the locked files beside it, so its lock check
has nothing to compare. In the working checkout, where the copy stands, the
lock check passed (``signoff lock``, 14 locked files unchanged) and the record
run passed 30 checks with the lock among them. The equivalence proof of the
final netlist against the RTL passed in 11 s. The faults check caught all 12
planted faults.

Sign-off excerpts
-----------------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        3 of 3 items passed
            70.57 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4331 % (at most 3), 10 mV at clkbuf_leaf_4_clock_trunk_2 (18.144, 72.09)
            drop/VSS 1.571 % (at most 3), 11 mV at clkbuf_leaf_4_clock_trunk_2 (18.144, 71.82)
    PASS  mutants      2 of 2 items passed
            all: 100 % (at least 85), 30 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  drc          3 of 3 items passed
            the deck ran on 62 of the die's 308 windows
    PASS  record       20 of 20 items passed

The power includes the 3 mW that the power settings add to each of the 14
macros for the drop, so the block draws 28.6 mW at the workload by its
Liberty. The mutation run's figures count the register side bench, an extra
bench. By the locked testbench alone the bars stand at 100% and 90%, which is
what binds at a release.

Project scripts
---------------

=====================  ======  =================================================================
Script                 Result  Report line
=====================  ======  =================================================================
``vt_mix``             pass    SLVT holds 3.0% of 50647 cells, limit 32%
``check_floorplan``    pass    utilization 61.72% of the fixed core, at most 63%; 145 input pins,
                               first cells within the nearest row plus 2 um
``clock_report``       pass    ``core_clk`` 289.0 ps, skew 40.5 ps; ``cfg_clk`` 288.2 ps, 23.0 ps;
                               40.5 ps across both
``gating_report``      pass    6,535 of 6,855 flops behind 86 gates, 14 of 14 SRAM clock pins
``scan_check``         pass    16 chains, 6855 scan flops
``xcheck``             pass    no unknown control output after reset, seeds 1 2 3
``xstart``             pass    12 of 12 runs from an all-unknown start, RTL (10 s) and netlist
                               (19 s)
``hold_index_proof``   pass    mutant 90 proved on the 1.0 freeze and carried to the RTL
``gate_equivalence``   pass    the RTL matches ``bec4ac4`` with its clock gates read as load
                               enables
``latency``            pass    16 chains at 1446 cycles and 126 samples before and after the
                               swap, on the RTL and the netlist
``axi_cycles``         pass    the RTL and the routed netlist give the same handshakes in the
                               ``axi`` and ``workload`` runs
``check_views``        open    2 findings, the hold of three AXI4-Lite inputs at SS and FF
``views_case``         pass    the check fails the constrained model and passes the hand-off's
=====================  ======  =================================================================

``check_views`` is the one row of ``signoff/pending``, and has no planted
fault, since a fault must fail a check that passes without it. Its findings
and their cause are in the run record "Clock gating throughout".

What changed from 1.0.1
-----------------------

==================================  ===========================  ===========================
Figure                              1.0.1                        1.1
==================================  ===========================  ===========================
power at the workload               78.0 mW                      28.6 mW (70.6 mW with the
                                                                 macro addition)
SRAMs (estimate)                    55.0 mW                      8.3 mW
clock tree                          4.55 mW                      3.70 mW
flops behind a gate                 5,596 of 6,855               6,535 of 6,855
SRAM clock pins gated               0 of 14                      14 of 14
setup at SS                         +50.1 ps                     +40.6 ps
hold at FF (``func``)               +13.5 ps                     +12.8 ps
hold in shift                       +8.9 ps at TT                +12.8 ps at FF
``core_clk`` insertion, skew        283.9 ps, 48.7 ps            289.0 ps, 40.5 ps
``cfg_clk`` insertion, skew         284.4 ps, 2.6 ps             288.2 ps, 23.0 ps
static drop VDD, VSS                1.56%, 1.85%                 1.43%, 1.57% with 3 mW a macro
synthesized cells                   40,145                       39,102
AXI response cycles                 fail, tap WRITE 6 against 8  pass, 8 on both
view check                          5 findings                   2 findings
project rows in pending             2                            1
==================================  ===========================  ===========================

Not run
-------

The DRC deck ran on 62 windows only. No TT timing model is written. The SRAM
figures rest on typical-only views and are estimates. The local CI run on
the release commit is recorded in the README.
