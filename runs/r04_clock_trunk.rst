Clock trunk and the two-pass tree
=================================

The stock tree of the first routing put the divider on the port net at 13 ps
while the rest of the tree reached 270 ps, so core_clk skew read 337 ps in
``report_clock_skew``, and the east output registers were clocked late
against the mean arrival that the port budgets count from.

The structure of the plan was then built in ``flow/cts.tcl``: a trunk of
three BUFx16f buffers, at most 70 um apart, from the pin at the south-west
corner north past IB4 and east along the middle band to the sink centroid at
(119.0, 68.8) um. The divider, its clock path cells and the test mux input
hang on the first tap at (3.2, 45.2) um. Trials on the placed database settled
the rest:

==========================================================  ==============  =========
Trial                                                       core_clk (ps)   skew (ps)
==========================================================  ==============  =========
one tree call on the tap net and all 30 gated nets          258 to 489      231
gated nets and cfg_clk first, the tap net in a second call  346 to 416      70
as above, clock gates moved to their registers' centroid    296 to 371      75
as above, SRAM clock pins kept as sinks of the second call  298.5 to 321.2  22.6
==========================================================  ==============  =========

Hanging the SRAM clock pins on the nearest leaf after the tree left the
north-row macros 50 um from any leaf (the pin channels hold no rows) and once
picked a leaf of the cfg_clk tree, which would have been a functional fault.
They are therefore sinks of the second pass.

The first flow run with the trunk left a hold miss of -212 ps at
``u_sequencer/addr_pipe[4][4]/SI``. The scan chain ran from the divider's QN
straight into that flop, clocked at 40 ps against 311 ps, and the repair puts
no buffer on a net of cfg_clk's source path. The data loads of those nets now
sit behind a buffer of their own.

================  ===========  =================
Figure            Stock tree   Trunk (make final)
================  ===========  =================
core insertion    271 ps       321.0 ps
core skew         120 ps       48.4 ps
cfg insertion     \-           343.1 ps
cfg skew          \-           3.2 ps
divider           13 ps        34.9 ps
WNS at SS         -97.5 ps     +58.5 ps
TNS at SS         -7,928 ps    0
worst hold at FF  -153 ps      +4.7 ps
hold buffers      5,191        3,539
================  ===========  =================

The clock figures come from the project's clock report at SS on the final
database with its extracted parasitics. The timing figures are the flow's,
with both corners in one session. The tree database had the same hash in four
runs from a fresh floorplan, so the tree repeats exactly. The shift mode was
not timed by the flow.
