Release 1.2
===========

Release 1.2 is built from commit ``c1d353e``. It changes the floorplan, the
pins, the synthesis settings, the constraints that the layout flow reads and
the flow's hooks, and no RTL (the freeze stays ``0812c77``). The repository
was cloned into an empty folder beside the locked files, with an empty build
folder, and run with an empty ``HOME``:

::

    make signoff
    signoff run signoff/ccf.toml --release

``make signoff`` rebuilt every stage at 8 threads, built the hand-off views,
ran the whole sign-off, the equivalence proof and the project scripts. The
``rebuilt`` check found the committed abstract and the two functional models
equal to the ones just built, and the record check passed 20 of 20 against
``runs/signoff.csv``, which ``signoff run --record`` wrote from an earlier
clean build of the same layout. The final DEF is byte for byte that of the
record build. The lock check found the 14 locked files unchanged, the
equivalence proof of the final netlist against the RTL passed in 13 s, and
the faults check caught all 18 planted faults.

::

    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels   (make signoff, clean clone)
    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels   (--release, clean clone)
    project_checks: 0 open items listed in signoff/pending
    15 passed, 0 failed

Runs to the release
-------------------

Each run below is a full layout of the strip floorplan and sign-off's slack
check on it. The first integrated layout (the south strip's commits on the
tied-cell work) read setup at SS +45.8 ps on ``out_ready`` into the pop
pointer, hold at FF +11.8 ps in scan shift from ``s_axi_wdata[4]`` into the
register side, and the tied-input check failed on one scan flop.

====  ===========  =========================================  ===========  ==========
Run   Commit       Change                                     Setup SS     Hold FF
====  ===========  =========================================  ===========  ==========
25a   ``1dbdb79``  the stitch keeps a flop off the one that   +40.3 ps     +15.7 ps
                   drives its D, the flow gets shift's
                   AXI4-Lite hold budget
25b   trial        25a with the stream port registers         +39.2 ps     +13.1 ps
                   clocked after the mean, as ``347051c``
                   did on the 1.1 floorplan
25c   ``07030fb``  25a with hold repair keeping 60 ps of      +66.8 ps     +14.9 ps
                   setup in hand behind the tree
25d   ``674a1a5``  25c with the stitch's loose tie cells      +79.0 ps     +14.7 ps
                   removed and the side pin check
25e   ``c1d353e``  25d with the strip's blockages taken off   +79.0 ps     +14.7 ps
                   before filling
25f   ``649251c``  25e with the pop pointer, ``out_valid``    +79.3 ps     +11.5 ps
                   and ``transfer_seen`` clocked after the
                   mean
====  ===========  =========================================  ===========  ==========

In 25a the worst setup path ran from ``out_ready`` into the output gate's
enable, through two hold buffers on the port net (48 ps at SS) that the
repair behind the tree had put there for ``transfer_seen`` and
``out_valid``. That repair fixed setup and hold in one call with no setup
reserve. 25c repairs setup first, then hold with 60 ps of setup kept in
hand, and the port net drives the logic directly. Hold repair still added
about as many buffers as before (6,790 against 6,663 in the final netlist).

The full sign-off of 25d failed the well check of LVS: 92 n-wells in the
strip's rows reached no tap, because the filler placement obeyed the strip's
hard blockages and left gaps between the port cells. From 25e the filling
step's hook takes those blockages off first. The layout is otherwise the
same, and so is every slack.

25f clocks the output stage's ``out_ready`` registers 10.0 ps after the mean
``core_clk`` arrival, with one clock buffer in front of them. The worst setup
path stayed on the output gate's enable, whose clock pin leads its 69 port
registers by design, and the layout moved enough that the hold of
``scan_in[14]`` fell to +11.5 ps. It was taken back. In the release the pop
pointer is clocked 9.3 ps before the mean and ``out_ready`` into it has
+80.2 ps.

Sign-off excerpts
-----------------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        3 of 3 items passed
            70.79 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            drop/VDD 1.6979 % (at most 3), 11.9 mV at _47490_ (216.945, 71.01)
            drop/VSS 1.8937 % (at most 3), 13.3 mV at _47490_ (216.945, 71.28)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            all: 100 % (at least 85), 30 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught
    PASS  drc          3 of 3 items passed
            the deck ran on 62 of the die's 308 windows
    PASS  faults       18 of 18 items passed
    PASS  record       20 of 20 items passed

The power includes the 3 mW that the power settings add to each of the 14
macros for the drop, so the block draws 28.8 mW at the workload by its
Liberty (1.1: 28.6 mW). The worst drop moved to the output stream's east
edge, where it is 1.70% on VDD and 1.89% on VSS (1.1: 1.43% and 1.57%).

Project scripts
---------------

=====================  ======  =================================================================
Script                 Result  Report line
=====================  ======  =================================================================
``vt_mix``             pass    SLVT holds 3.6% of 50390 cells, limit 32%
``tied_inputs``        pass    39544 and 50404 cells, none with two inputs on one net
``check_exceptions``   pass    every exception in each stage's constraints
``check_floorplan``    pass    utilization 62.23% of the fixed core; AXI4-Lite 2.50 to 68.02 um
                               from ``core_clk``; port cells within 3.02 um; side pins clear
``clock_report``       pass    ``core_clk`` 297.4 ps, skew 34.6 ps; ``cfg_clk`` 297.8 ps,
                               18.6 ps; 34.9 ps across both
``gating_report``      pass    6,535 of 6,855 flops behind 86 gates, 14 of 14 SRAM clock pins
``scan_check``         pass    16 chains, 6855 scan flops
``xcheck``             pass    no unknown control output after reset
``xstart``             pass    every run from an all-unknown start, RTL and netlist
``hold_index_proof``   pass    mutant 90 proved
``gate_equivalence``   pass    the RTL matches the 1.0 freeze with its gates read as load enables
``latency``            pass    16 chains at 1446 cycles and 126 samples before and after the
                               swap, on the RTL and the netlist
``axi_cycles``         pass    the RTL and the routed netlist give the same handshakes
``check_views``        pass    every port group within 2.9 ps at SS and FF in both modes
``views_case``         pass    the check fails the constrained model and passes the hand-off's
=====================  ======  =================================================================

View check per group
--------------------

Largest difference at one port, view minus flat, SS and FF, from the view
check of the release build (1.1 in brackets where it failed).

========================  ====================  ====================
Group                     Setup (ps)            Hold (ps)
========================  ====================  ====================
input stream              +1.08, +0.79          -0.64, -0.64
``in_ready``              -1.01, -0.91          +0.79, +0.63
``out_ready``             +2.82, +1.56          +0.51, -0.04
output stream             -1.17, -1.11          +1.05, +0.77
AXI4-Lite inputs          +1.14, +0.82          -0.72, -0.69 (-12.06, -6.98)
AXI4-Lite outputs         -1.36, -1.20          +1.11, +0.82
``cfg_phase``             -0.92, -0.94          +1.06, +0.74
test inputs (shift)       +1.10, +0.78          -0.74, -0.65
test outputs (shift)      -1.08, -1.19          +1.46, +0.79
========================  ====================  ====================

Worst paths against 1.0 and 1.1
-------------------------------

``make worst_paths`` timed the release's sign-off run again, one mode and
corner in each session, and matched sign-off's worst slack in all six
(``runs/r25_worst_paths_tables.rst``). The 1.0 and 1.1 figures are those of
the records "Worst paths and margins of the signed-off layout" and "Clock
gating throughout".

=========================================  ==================  ==================  ==================
Path at SS (setup) or FF (hold)            1.0                 1.1                 1.2
=========================================  ==================  ==================  ==================
worst setup                                +50.1 ps,           +40.6 ps, lane 0    +79.0 ps,
                                           ``out_ready`` into  carry-propagate     ``out_ready`` into
                                           the output gate     sum                 the output gate
``out_ready`` into ``pop_ptr[1]``          +65.1 ps            +41.1 ps            +80.2 ps
worst carry-propagate sum                  +69.3 ps, lane 0    +40.6 ps, lane 0    +83.7 ps, lane 1
worst window-to-lane path                  \-                  +45.4 ps            +85.0 ps
setup endpoints within 50 ps               0                   6                   0
worst hold, ``func``                       +13.5 ps            +12.8 ps, output    +15.4 ps, output
                                                               buffer write data   buffer write data
                                                               into OB3            into a scan input
=========================================  ==================  ==================  ==================

The out_ready paths regained their margin once hold repair stopped padding
the port net. The carry-propagate and window-to-lane paths gained about
40 ps against 1.1 with no change of their clocks: the window-to-lane capture
clocks are still 35 to 39 ps early and the lane 1 sum's capture 15.9 ps
early. None of the ten worst setup paths carries a hold buffer.

What changed from 1.1
---------------------

=====================================  =============================  =============================
Figure                                 1.1                            1.2
=====================================  =============================  =============================
AXI4-Lite pins from ``core_clk``       134.5 to 164.7 um              2.50 to 68.02 um
farthest first cell of an input        46.45 um (``core_rst_n``)      3.02 um (``in_data[56]``)
cells with two inputs on one net       7,592 synthesized, 7,548       none in either
                                       final
synthesized cells, area                39,116, 17,434.4 um2           39,544, 17,581.0 um2
view check                             2 findings, up to 12.1 ps      pass, within 2.9 ps
setup at SS                            +40.6 ps, lane 0 sum           +79.0 ps, ``out_ready`` into
                                                                      the output gate
hold at FF                             +12.8 ps, output buffer write  +15.4 ps (``func``), +14.7 ps
                                       data                           (shift, ``s_axi_wdata[8]``)
hold padding                           20 ps behind the tree,         the same, with 60 ps of
                                       15 ps after global routing     setup kept behind the tree
``core_clk`` insertion, skew           289.0 ps, 40.5 ps              297.4 ps, 34.6 ps
``cfg_clk`` insertion, skew            288.2 ps, 23.0 ps              297.8 ps, 18.6 ps
skew across both                       40.5 ps                        34.9 ps
power at the workload                  28.6 mW                        28.8 mW
static drop VDD, VSS                   1.43%, 1.57%                   1.70%, 1.89%
router overflow at the end of global   10 tracks (1.1 floorplan,      1 track (run 24b)
routing                                run 24a)
project rows in pending                1                              0
=====================================  =============================  =============================

The synthesized cells are those of ``make tied_inputs``, which counts the 14
macros too. Sign-off's size check counts 39,530 cells (1.1: 39,102).

Not run
-------

The DRC deck ran on 62 windows only. No TT timing model is written. The SRAM
figures rest on typical-only views and are estimates. The window-to-lane
branches were not rebalanced, and the hold margins stay uniform across
endpoint classes (run record "Margins of 1.2"). The local CI run on the
release is recorded in the README.
