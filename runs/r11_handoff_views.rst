Hand-off views and their check
==============================

This record covers ``make handoff`` and ``make check_views`` on the layout of
commit ``a3b7fe3``, which the sign-off run of that commit also read. The views were built
twice from that layout, and the abstract and the four timing models of the two
builds are equal byte for byte.

How the views are built
-----------------------

The first form of the hand-off target extracted the parasitics with the layout
tool's own extraction, one model for both corners. The kit's rules hold a
single model, and sign-off extracts that one model at SS, TT and FF, so one
model is right. The layout tool's extraction is not: on the final layout it
gave 110.5 pF of net capacitance against 103.0 pF from the sign-off
extraction (the median net 11% higher, resistance 2% lower). The parasitics
are now extracted by OpenROAD from the final DEF, with the kit's via
resistance on the cut layers, which the technology LEF leaves at zero. The SS
and FF files equal the sign-off run's parasitics byte for byte apart from the
date line.

Each timing model is written in a session of its own, with that corner's
libraries alone, that corner's parasitics, and the mode's constraints without
``set_driving_cell``. The parasitics are read before the constraints as well as
after them, so that the port budgets take their reference register from the
extracted tree. There are four models: ``ccf_ss.lib`` and ``ccf_ff.lib`` for
the functional mode, and ``ccf_shift_ss.lib`` and ``ccf_shift_ff.lib`` for scan
shift. A functional model cannot serve the shift mode, because ``scan_out`` is
gated low by ``scan_en`` there and has no arc. The models are written by the
layout tool. OpenROAD's model writer was tried on the functional SS session
and is not used, because its model has no arcs for the ports on ``cfg_clk``
and no early arcs (91 setup arcs against 143, and 77 output arcs against 210).

The abstract needed three changes. The power grid makes supply pins of the M8
mesh as well as of M9, so the M8 shapes are taken off ``VDD`` and ``VSS``
before the abstract is written. ``core_clk`` is marked as a clock. The
abstract blocked every layer in use over the whole die, including the implant
layers and M9, where the obstruction covered the supply pins. Obstructions are
now kept on M1 to M8 only. M8 stays blocked because it carries the block's
mesh and no pin.

=================================  ========================  ========================
View                               first form                now
=================================  ========================  ========================
net capacitance of the parasitics  110.5 pF                  103.0 pF, as sign-off
supply pins                        M8 and M9                 M9, 18 stripes a rail
obstructions                       M1 to M9 and 4 implants   M1 to M8
``core_clk`` in the abstract       USE SIGNAL                USE CLOCK
timing models                      func SS and FF            func and shift, SS and FF
first line                         the tool's stamp          marker of ``make handoff``
=================================  ========================  ========================

How the views are checked
-------------------------

``scripts/check_views`` first holds the abstract to the pin edges of the
Thirlmere-CCF specification (section Floorplan) and to the pin layers of the
pin placer. It also checks the supply pins and the obstructions, and that
every model has exactly the abstract's signal pins. It then times each mode at
each corner twice, in OpenROAD sessions of one corner each. The flat session
reads the final DEF, the hand-off parasitics and the mode's constraints. The
view session reads the model as the only cell of a netlist with the same
ports. The port budgets, loads and drivers are read back from the flat
session's constraints. A budget counts from the reference register's clock,
at its late arrival for setup and its early one for hold, so the view session
adds that arrival to an input budget and subtracts it from an output budget.
A budget on ``cfg_clk`` becomes a two-cycle path on ``core_clk``. The view
session applies no derate, since the model already carries the 5% on-chip
variation. The check fails where a port is timed in one session only, or
where a port's worst slack differs by more than 5 ps between the two.

The first form of the check timed both sides with the layout tool. Its flat
port slacks differed from sign-off's, because it takes an output budget from
the reference register's early arrival for setup and adds reconvergence
credit (``in_ready`` setup at SS: 188.36 ps, against 214.52 ps in sign-off).
In OpenROAD the flat session gives every port slack that the sign-off report
lists to within 0.01 ps, at SS and FF in both modes, once the clock gates'
test enable is held low. The kit's clock gate model passes no clock edge while
an enable is held high, so without that the shift mode left the gated scan
registers untimed.

Results
-------

The first pass compared the view without a derate of its own, and every
output read 18 to 44 ps better from the view than flat at SS (11 to 31 ps at
FF), on setup and hold alike. On ``in_ready`` at SS the view gave +233.83 ps
setup and +135.68 ps hold against +214.52 and +116.26 ps flat. The offset is
5% of the clock-to-output delay in each direction: the models hold the
block's delays without on-chip variation, and flat timing derates every cell
by 5% late and early. A chip times the model as one of its cells, with its
own 5% derate, so the view session now derates the model's cell delays by
5% too. With that, the stream outputs, ``cfg_phase`` and the scan outputs
agree within 1.7 ps at both corners. The constraint arcs of the inputs
already hold the block's derated clock and data, and are left as written.

Worst slack in ps from ``make check_views`` on the views above, flat and from
the derated view, and the largest difference at one port of the group (view
minus flat). Differences above 5 ps fail.

==========================  =====  =======  =======  =======  =======  =======  =======
Group                       Check  SS flat  SS view  SS port  FF flat  FF view  FF port
==========================  =====  =======  =======  =======  =======  =======  =======
input stream, inputs        setup  138.96   139.98   +1.03    249.05   249.76   +0.72
input stream, inputs        hold   75.10    74.55    -0.62    26.94    26.39    -0.59
``in_ready``                setup  214.52   213.59   -0.93    290.19   289.51   -0.68
``in_ready``                hold   116.26   116.96   +0.70    60.20    60.74    +0.54
``out_ready``               setup  50.08    53.11    +3.03    176.64   178.31   +1.67
``out_ready``               hold   57.42    58.08    +0.66    20.57    20.68    +0.11
output stream, outputs      setup  145.21   144.22   -1.06    238.35   237.60   -0.83
output stream, outputs      hold   111.46   112.36   +0.99    55.81    56.46    +0.70
AXI4-Lite, inputs           setup  185.62   168.88   -20.50   379.45   370.12   -11.45
AXI4-Lite, inputs           hold   41.35    27.05    -18.56   17.43    9.77     -9.61
AXI4-Lite, outputs          setup  415.62   425.89   +22.59   497.71   502.99   +5.29
AXI4-Lite, outputs          hold   109.49   110.50   +16.52   57.12    57.79    +18.79
``cfg_phase``               setup  208.61   207.75   -0.86    263.16   262.46   -0.70
``cfg_phase``               hold   97.47    98.30    +0.83    53.24    53.81    +0.57
test inputs, shift          setup  6712.73  6705.34  -7.39    6828.05  6821.34  -6.71
test inputs, shift          hold   42.27    45.62    +10.62   14.03    16.91    +7.63
test outputs, shift         setup  6486.69  6487.23  +1.63    6738.07  6738.04  -1.12
test outputs, shift         hold   115.30   116.07   +1.39    57.84    58.51    +0.77
==========================  =====  =======  =======  =======  =======  =======  =======

The 13 unread AXI inputs, the 8 constant AXI outputs, ``test_mode`` and
``scan_en`` are untimed in both sessions. The check fails with 12 findings:

::

    check_views: FAIL func SS AXI4-Lite output setup: 5 of 41 ports differ from flat by more than 5 ps, most at s_axi_rvalid (+22.59 ps)
    check_views: FAIL func SS AXI4-Lite output hold: 5 of 41 ports differ from flat by more than 5 ps, most at s_axi_wready (+16.52 ps)
    check_views: FAIL func SS AXI4-Lite input setup: 52 of 65 ports differ from flat by more than 5 ps, most at s_axi_rready (-20.50 ps)
    check_views: FAIL shift SS test input hold: 2 of 18 ports differ from flat by more than 5 ps, most at scan_in[1] (+10.62 ps)

What exceeded 5 ps
------------------

Five AXI outputs, the handshake outputs led by ``s_axi_rvalid`` and
``s_axi_wready``, read better from the view by up to 22.6 ps (setup, SS) and
18.8 ps (hold, FF). Their launching registers are clocked through the
divider, and the model places that clock arrival between its early and late
figures. The other 36 AXI outputs agree within 5 ps. This error lies in the
unsafe direction and is stated in the integration notes, which ask the chip
to keep that margin on these five ports. The cause in the model writer was
not found, and the views are not corrected by hand.

The AXI inputs read worse from the view, by up to 20.5 ps at SS. Flat timing
credits the reconvergence on the ``cfg_clk`` source path that the reference
register shares with the capturing register (16.4 ps on ``s_axi_wdata[20]``),
and a model cannot carry a credit that depends on the outside register. That
error lies in the safe direction.

``scan_in[1]`` is the remaining case. Its first cell is a hold buffer about
110 µm from the pin, so the model gives the pin 26.0 fF of lumped capacitance,
and the port driver takes 31.1 ps into it against 18.6 ps into the routed net,
whose resistance shields part of that load. The view then reads hold 10.6 ps
better and setup 7.4 ps worse than flat at SS.

Planted faults
--------------

Two bad views were built outside the repository and checked with
``make check_views VIEWS=...``. With the ``setup_rising`` arc of
``in_data[0]`` removed from ``ccf_ss.lib``, the check printed:

::

    check_views: FAIL func SS in_data[0] setup: timed flat but not from the view

With ``in_data[0]`` moved to the north edge on M5 in ``ccf.lef``:

::

    check_views: FAIL ccf.lef: in_data[0] is on the north edge, where the specification has the input stream west
    check_views: FAIL ccf.lef: in_data[0] is on M5, where the pin placer puts the west edge on M4

What was not checked
--------------------

The resets are not compared. Their set_max_delay bound becomes a setup arc to
``core_clk`` in the models, and hold is not checked on them. ``test_mode`` and
``scan_en`` have no arc in any model, because both modes hold them by case
analysis. No model was written for TT. No route from a chip to the
abstract's pins was tried, and the abstract was not compared with the GDS.
