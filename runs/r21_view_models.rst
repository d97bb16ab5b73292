Hand-off models against flat timing after the tied cells
========================================================

In release 1.1 the view check failed on AXI4-Lite input hold, with
``s_axi_awvalid`` and ``s_axi_wvalid`` 12.06 ps worse in the model at SS and
``s_axi_bready`` 5.93 ps worse. Two causes had been named, the tied AO32x1
and an ideal edge at the input ports in the model session, and a trial with
AO32x1 barred still read 5.9 ps worse at ``s_axi_bready``. This record
traces the 5.9 ps and gives the view check on the layout whose synthesis
bars every function that was mapped with two inputs on one net. All runs
use the 1.1 floorplan, and the integrated layout of release 1.2 is still to
be checked.

Port transitions
----------------

``make handoff`` now measures, per mode and corner, the transition that each
input's driving cell gives at its pin in flat timing (``flow/handoff_ports.tcl``)
and the model session reads these in place of an ideal edge. In the model
session the input buffer on ``s_axi_awvalid`` then reads 17.52 ps instead
of 14.42 ps, as in flat timing. The four written models are identical byte
for byte to those written from an ideal edge, however, because the writer
indexes every arc by the port's transition, and the view session then
indexes the tables at its own port transition. The 4.1 ps of 1.1 was seen in
the model session's path report and never reached a model.

The cell behind the 5.9 ps
--------------------------

The trial was rebuilt with only AO32x1 barred in synthesis (``make final
BUILD=build/trial TIED_INPUT_FUNCTIONS='AO32x1*'``), which left 747 cells
with two inputs on one net in the synthesized netlist. The view check gave
the same figure as in 1.1::

    check_views: FAIL func SS AXI4-Lite input hold: 2 of 65 ports differ from flat by more than 5 ps, most at s_axi_bready (-5.86 ps)

Both timers take the same path, from ``s_axi_bready`` through ``input250``,
``_51744_`` (AND3x1), ``_78404_`` (OR3x1) and ``_78405_`` (NOR2x1) to B2 of
``_78408_`` (AO32x1_ASAP7_75t_L) and ``u_regs/write_reply``. Every cell
agrees within 3 ps but the last:

==================  =========  ============  =========  ============
Arc                 Table, ps  Layout tool   Open timer  Difference
==================  =========  ============  =========  ============
``_78408_`` B2 v    21.74      15.56         20.65       5.09
to Y v, early
==================  =========  ============  =========  ============

The layout tool's delay calculation subtracts 5.365 ps from the table value
before the 0.95 derate, because it times inputs of a gate that carry one
signal as switching together. The inputs of ``_78408_`` hold five different
nets, but A1 and B2 both lie in the fan-out of ``s_axi_bready``. The open
timer, which flat timing and sign-off use, times every input alone. The tied
AO32x1 of 1.1 was the same effect on two inputs of one net. The model
sessions now take the tool's setting that times every input alone (see
tools/), and the trial then reads:

====================================  ===========  ===========
AXI4-Lite input hold, worst port      Before, ps   After, ps
====================================  ===========  ===========
func SS                               -5.86        -0.69
func FF                               -3.23        -0.63
====================================  ===========  ===========

Note that the open timer's figure is the optimistic one for hold where the
two inputs really do switch together, so hold through such cells is a few
picoseconds weaker than sign-off reports. Barring the tied functions in
synthesis removes the certain cases, and the reconvergent ones stay.

The current layout
------------------

On the layout of this build (tied functions barred, 0 cells with two inputs
on one net in the synthesized and final netlists), ``make check_views``
passes with the port transitions and the timer setting. The largest
differences of each kind, view minus flat:

==========================================  ======  ======  ===========
Group                                       SS, ps  FF, ps  Port at SS
==========================================  ======  ======  ===========
AXI4-Lite input hold                        -0.75   -0.63   s_axi_awvalid
AXI4-Lite input setup                       +1.12   +0.75   s_axi_wvalid
AXI4-Lite output setup (arrival)            -1.32   -1.12   s_axi_awready
input stream input hold                     -0.63   -0.65   in_chain[2]
output stream input setup                   +2.78   +1.53   out_ready
test input hold (shift)                     -0.75   -0.66   scan_in[14]
==========================================  ======  ======  ===========

The same check on the models of the 1.1 writing set-up (ideal edge, inputs
joined) also passes on this layout, with the same figures but
``out_ready`` at FF (+1.46 ps). The remaining offset of about 0.6 ps on
every input hold is the clock pin: the view session's driving cell gives
``core_clk`` 5.64 ps against 8.29 ps late in flat timing, and the model's
hold arc is 3.25 ps larger than the flat path behind the pin (``in_valid``
at SS).

Not checked
-----------

The view check ran on the 1.1 floorplan only. ``make views_case`` passes
with these changes, and its planted fault (``single_launch_clock``) still
fails with ``views_case: FAIL, the hand-off's model differs from the case's
layout``. The timer setting has no case of its own in tests/cases, and the
trial layout above is its only failing input.
