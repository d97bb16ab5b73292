Release 1.0.1
=============

Release 1.0.1 is built from commit ``82f5dfd``. It keeps the layout of
release 1.0, which is the one of the RTL freeze at ``bec4ac4``, and changes
the hand-off timing models and their check, the testbench, the project's
scripts and the documents. Nothing in the RTL, the constraints or the flow's
stages changed, so every stage of the clean build reproduced the recorded
layout. The repository was cloned into an empty folder with an empty build
folder and run with an empty ``HOME``:

::

    make signoff
    signoff run signoff/ccf.toml --release

``make signoff`` rebuilt every stage at 8 threads, built the hand-off views,
ran the whole sign-off, the equivalence proof and the project scripts. The
record check passed 20 of 20 with every figure unchanged, and sign-off's
``rebuilt`` check found the committed abstract and the two functional models
equal to the ones just built.

::

    SIGNOFF PASS ccf: 30 passed; not applicable: lock, frozen, antenna, levels   (make signoff, clean clone)
    SIGNOFF PASS ccf: 30 passed; not applicable: lock, frozen, antenna, levels   (--release, clean clone)
    project_checks: 2 open items listed in signoff/pending
    10 passed, 0 failed

The equivalence proof of the final netlist against the RTL passed in 12 s.
The clean clone has no copy of the locked limits beside it, so its lock check
has nothing to compare. The same release run in the working checkout, where
the copy stands, passed the lock check as well (31 passed). The faults check
caught all ten planted faults in each run.

Project scripts
---------------

=====================  ======  =================================================================
Script                 Result  Report line
=====================  ======  =================================================================
``vt_mix``             pass    SLVT holds 2.6% of 52399 cells, limit 32%
``check_floorplan``    pass    utilization 62.00% of the fixed core, at most 63%
``clock_report``       pass    ``core_clk`` 283.9 ps, skew 48.7 ps; ``cfg_clk`` 284.4 ps, 2.6 ps
``gating_report``      pass    5,596 of 6,855 flops behind 30 gates
``scan_check``         pass    16 chains, 6855 scan flops
``xcheck``             pass    0 unknown samples after reset, seeds 1 2 3
``xstart``             pass    12 of 12 runs from an all-unknown start, RTL (7 s) and netlist
                               (17 s)
``hold_index_proof``   pass    the mutant is equivalent (1 s)
``latency``            pass    16 chains at 1446 cycles and 126 samples before and after the
                               swap, on the RTL and the netlist
``axi_cycles``         open    2 of the tests axi workload differ between rtl and final/ccf.v
``check_views``        open    5 findings, all on four inputs with a far first cell
``views_case``         pass    the check fails the constrained model and passes the hand-off's
=====================  ======  =================================================================

``axi_cycles`` and ``check_views`` are the two rows of ``signoff/pending``, and
have no planted fault, since a fault must fail a check that passes without
it. Both were seen to fail on bad inputs in their run records. The
run records "AXI response cycles on the routed netlist" and "Hand-off views
and their check" give their figures and causes.

What changed from 1.0
---------------------

=====================================  ===================================================
Item                                   Change
=====================================  ===================================================
functional timing models               both launch clocks of the five AXI4-Lite
                                       handshake outputs carried; only those five pins'
                                       arcs changed in ``views/ccf_ss.lib`` and
                                       ``views/ccf_ff.lib``
view check                             input budgets on ``cfg_clk`` credited with the
                                       clock's source spread, outputs judged by arrival,
                                       AXI4-Lite within 1.2 ps (outputs) and 5.6 ps
                                       (inputs) where 1.0 read 22.6 and 20.5 ps
divided clock case                     new, ``make views_case``
AXI response cycles                    new, ``make axi_cycles``, fails and is listed
testbench                              ``+axi_log``, the AXI monitor's rule for an
                                       all-unknown start, ``make xstart``
mutant 90                              proved equivalent, ``make hold_index_proof``
planted faults                         three more, for ``xstart``, ``hold_index_proof``
                                       and ``views_case``; sign-off's faults check
                                       catches 10 of 10
documents                              crossing and its proposed fix in the
                                       specification, response timing in the
                                       interface, view accuracy and hold margins in
                                       the integration notes
=====================================  ===================================================

Figures
-------

The figures equal those of release 1.0, since the layout is the same:

==================================  ============================================
Figure                              Release run
==================================  ============================================
setup slack, func, SS / TT / FF     +50.1 / +133.8 / +176.6 ps
hold slack, func, SS / TT / FF      +23.9 / +20.4 / +13.5 ps
hold slack, shift, SS / TT / FF     +9.8 / +8.9 / +11.0 ps
core_clk insertion, skew            283.9 ps, 48.7 ps (``clock_report``)
cfg_clk insertion, skew             284.4 ps, 2.6 ps (``clock_report``)
divider clock pin                   34.7 ps
IR drop                             1.56% VDD, 1.85% VSS
power at the workload               78.0 mW, SRAMs 55.0 mW (estimate)
die                                 219.564 x 137.430 um, 30,175 um2
synthesized cells                   40,145
==================================  ============================================

Not checked
-----------

No TT timing model was written. The SRAM figures rest on the typical-only
macro Liberty. The DRC deck ran on the 62 windows that the release run drew,
and no further draws were made for 1.0.1, since the layout is unchanged.
