Margins of 1.2
==============

Release 1.1 lost setup at SS against 1.0 (+40.6 against +50.1 ps), and the
loss on the worst lane 0 path was a hold buffer that the flow's uniform hold
padding put on its endpoint. This record measures again, per endpoint class,
the gap between the layout tool's timing, which the repairs work against,
and sign-off's, now that synthesis maps no cell with two inputs on one net.
It then tries margins per class and the stream registers clocked at the mean
arrival. Both were taken back, and the flow keeps 20 ps after the tree and
15 ps after global routing.

All figures come from the 1.1 floorplan. The reference layout is the routed
build of commit ``1289b12`` (tied inputs barred). Sign-off figures are from
``signoff run signoff/ccf.toml --only slack`` on each layout, and the flow's
from ``make hold_gap`` (``scripts/endpoint_slack.tcl`` on the tree, global
routing and final databases, compared by ``scripts/hold_gap``).

The reference layout
--------------------

With the tied cells gone, the reference layout already reads setup at SS
+77.7 ps and hold at FF +14.7 ps. None of the 20 worst setup paths carries a
hold buffer, and of the 1,202 setup paths within 1.3 ns only those of 92 ps
or more do. The worst setup paths are ``out_ready`` into the output pop
pointer (+77.7 ps) and the output gate's enable (+80.6 ps), then the
window-to-lane paths (+81.3 ps) and lane 1's carry-propagate sum (+87.2 ps).
The 1.1 case of review finding R-28 does not recur.

Gap per class
-------------

The gap is the flow's slack minus sign-off's on the same endpoint, over the
endpoints that sign-off puts within 60 ps of their hold limit (hold at FF,
scan inputs from the shift mode). A class is the unit of the capturing
register or macro, so a flop's scan input falls in its own class.

==================  =========  =================  =====================  ===================
Class               Endpoints  After the tree     After global routing   Final extraction
                               (90% / largest)    (99% / largest)        (99% / largest)
==================  =========  =================  =====================  ===================
SRAM                845        6.2 / 52.8         12.0 / 13.6            5.6 / 7.5
register side       597        0.9 / 16.1         11.3 / 13.1            2.7 / 3.1
lanes               6,329      1.6 / 48.1         7.1 / 15.5             4.6 / 6.6
window              423        5.3 / 28.9         9.1 / 12.0             2.5 / 3.5
sequencer and taps  1,068      1.2 / 23.7         5.4 / 11.9             3.5 / 5.7
output stage        725        1.5 / 17.3         8.6 / 10.0             2.5 / 3.4
input capture       518        2.0 / 21.9         5.5 / 8.2              3.2 / 4.0
==================  =========  =================  =====================  ===================

By endpoint kind after global routing, scan inputs read up to 14.1 ps
optimistic (99%: 6.3 ps), SRAM pins 13.6, data inputs 15.5, paths from input
ports 4.2. The medians lie within 1.5 ps everywhere. After the tree the
placement estimate is pessimistic for most SRAM pins (median -7.9 ps) and
optimistic for a few by up to 53 ps. Setup reads pessimistic in the flow at
every stage (medians -33, -17 and -9 ps).

Margins tried
-------------

Each class's margin was set as a hold uncertainty on its clock pins, for the
repair session only, and taken off before the stage's constraints were
written. After the tree the margin covered 90% of the class's gap, since the
repair after global routing takes the rest. After global routing it was a
reserve plus 99% of that stage's gap. The post-tree hook also put a clock
buffer in front of every register that captures a stream input ahead of the
mean ``core_clk`` arrival.

=================  =========  =====================  ======================
Class              Tree (ps)  Routing, run 1 (ps)    Routing, run 2 (ps)
=================  =========  =====================  ======================
SRAM               7          17                     20
register side      1          17                     20
lanes              2          13                     16
window             6          15                     18
sequencer, taps    2          11                     14
output stage       2          14                     17
input capture      2          11                     14
=================  =========  =====================  ======================

Run 1 had a reserve of 5 ps, and run 2 had 8 ps (commit ``228020c``).

Results
-------

=======================================  ===================  ===================  ===================
Figure                                   Reference (20 / 15)  Run 1                Run 2
=======================================  ===================  ===================  ===================
setup at SS, worst                       +77.7 ps             +74.8 ps             +60.6 ps
``out_ready`` to ``pop_ptr[1]``          +77.7 ps             +91.4 ps             +69.9 ps
``out_ready`` to the output gate         +80.6 ps             +82.2 ps             +60.6 ps
worst window-to-lane path                +81.3 ps             +74.8 ps             +73.4 ps
lane 1 carry-propagate sum               +87.2 ps             +76.3 ps             +75.5 ps
hold at FF, worst                        +14.7 ps (SRAM)      +10.1 ps (scan in)   +12.0 ps (scan in)
hold buffers, tree + routing             6,066 + 498          3,033 + 2,211        3,033 + 3,216
``core_clk`` insertion, skew             299.6, 35.9 ps       306.0, 44.0 ps       307.2, 44.5 ps
``pop_ptr[1]`` clock against the mean    -7.4 ps              +10.7 ps             +10.4 ps
=======================================  ===================  ===================  ===================

The clock figures are from ``clock_report``. The reference's were read with
sign-off's parasitics and the runs' with the flow's (``make clock_report``).
The reference reports a mean ``core_clk`` arrival of 287.0 ps and the
output gate's clock pin at 209.9 ps.

Both runs read hold below 1.1's +12.8 ps, on scan inputs (``u_lane1``
``g_edge5[0]/SI`` at +12.0 ps in run 2). In run 2 the output stage's margin
of 17 ps padded ``out_valid`` and ``transfer_seen``, whose hold from
``out_ready`` was 20 to 24 ps. The repair put ``hold13629`` behind the port
buffer, on the net that also feeds the pop pointer and the output gate::

    0.3550    0.6433 ^ input external delay
    0.0313    0.6745 ^ out_ready (in)
    0.0330    0.7075 ^ input227/Y (BUFx2_ASAP7_75t_L)
    0.0238    0.7313 ^ hold13629/Y (BUFx2_ASAP7_75t_L)
    0.0088    0.7401 v rebuffer7441/Y (INVx1_ASAP7_75t_SL)

The later capture clock of the pop pointer makes that hold tighter, so the
stream buffers and the class margin together cost the setup that the buffer
had gained in run 1. Both changes were taken back (commit ``ce41869``).

What stays open
---------------

* The per-class margins saved up to 1,300 hold buffers but cost hold margin
  on scan inputs and did not raise setup, because on this layout no hold
  buffer stood on a setup-critical endpoint. The flow keeps its uniform
  margins. A hold repair that must leave setup above a set margin
  (``-setup_margin`` of the repair) was not tried.
* Clocking the stream registers at the mean arrival gained 13.7 ps on
  ``pop_ptr[1]`` in run 1. It needs the hold of ``out_ready`` into
  ``out_valid`` kept off the net that also feeds the pop pointer before it
  can stand.
* The output gate's clock pin stays 77 ps ahead of the mean. It leads its 69
  output port registers by the branch behind it, and those must stay within
  30 ps of the mean for sign-off's port skew check.
* Window-to-lane branches were not rebalanced. At the tree stage the 200
  worst window-to-lane pairs differ by -4.4 to +1.7 ps (mean -0.1 ps). In
  the reference at sign-off the worst pair (``history[0][23]`` to lane 1
  ``g_edge3[9]``) differs by -7.5 ps without derates. The rest of the 28 to
  35 ps shown in the path tables is the 5% derate on about 150 ps of tree
  below the trunk's last tap that the two branches do not share.
* No path needs an RTL change to reach +50.1 ps. The full sign-off, the
  worst-path tables and the hand-off views were not run on runs 1 and 2.
