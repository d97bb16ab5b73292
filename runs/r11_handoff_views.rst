Hand-off views and their check
==============================

This record covers ``make handoff`` and ``make check_views`` on the layout of
the RTL freeze, which every sign-off run since commit ``a3b7fe3`` has rebuilt
bit for bit. Release 1.0 shipped the first form of the views and of their
check. Release 1.0.1 traced the differences that the check left open, changed
the model build and the check where each was wrong, and added a divided clock
case that shows the model writer's fault. The layout did not change.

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
layout tool, with one change to the functional constraints that the section
on the divided clock gives. OpenROAD's model writer was tried on the functional SS session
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
ports, derates the model's cell delays by the chip's 5% late and early, and
takes the port budgets, loads and drivers from the flat session's constraints.

A budget counts from the reference register's clock, at its late arrival for
setup and its early one for hold, so the view session adds that arrival to an
input budget and subtracts it from an output budget. A budget on ``cfg_clk``
becomes a two-cycle path on ``core_clk``. Since release 1.0.1 an input budget
on ``cfg_clk`` also gets the spread of ``cfg_clk``'s source latency as credit
(16.4 ps at SS, 8.8 ps at FF), and outputs are judged by their earliest and
latest arrival instead of their slack. The section on the cause of the
differences gives the reasons. An input is still judged by its worst setup and
hold slack. The check fails where a port is timed in one session only, or
where a port differs by more than 5 ps.

In OpenROAD the flat session gives every port slack that the sign-off report
lists to within 0.01 ps, at SS and FF in both modes, once the clock gates'
test enable is held low. The first form of the check timed both sides with the
layout tool, whose flat port slacks differed from sign-off's (``in_ready``
setup at SS: 188.36 ps, against 214.52 ps).

Cause of the differences
------------------------

Release 1.0 left three differences open: five AXI4-Lite handshake outputs
read up to 22.6 ps better from the views, the AXI4-Lite inputs up to 20.5 ps
worse, and ``scan_in[1]`` hold 10.6 ps better. The paths below were written by
the check with ``CCF_TRACE`` set to the ports, from the same sessions.

``s_axi_rvalid``, setup at SS. Flat timing's worst path starts at the
``cfg_clk`` register ``u_regs/read_reply``. The 1.0 model's arc from
``core_clk`` was 22.3 ps shorter, because it held only the path from
``cfg_close``, the ``core_clk`` register that gates the five handshake
outputs:

=========================================  ==========  ==========  ==========
Part (late, ps)                            flat        1.0 view    1.0.1 view
=========================================  ==========  ==========  ==========
``core_clk`` port to the divider           34.60       5.64 at     5.64 at
                                                       the pin     the pin
divider flop, inverter, ``u_cfg_buf``      95.71       458.56      480.83
``cfg_clk`` tree to ``read_reply``         156.72      (model      (model
                                                       arc)        arc)
``read_reply`` clock to output             63.85
data path to the port                      135.91
arrival at ``s_axi_rvalid``                486.79      464.20      486.47
required time                              904.24      904.24      904.24
slack                                      417.45      440.04      417.77
=========================================  ==========  ==========  ==========

The required time is the same in both sessions: flat timing takes the
reference register ``u_regs/read_word[13]`` at 270.80 ps (source path early,
tree late) and adds 16.44 ps of reconvergence credit for the source path that
the launching register shares, which gives its late arrival of 287.24 ps, the
figure that the view session subtracts. For setup, the clock arrival on the
``cfg_clk`` side was not the cause. The model was.

``s_axi_rvalid``, hold at SS. Flat timing's shortest path starts at
``cfg_close``, and both models hold it, so the arrivals agree within 1 ps.
The slacks differ by 12.9 ps in the required time. Flat timing takes the
reference register with its source path late and its tree early (263.46 ps)
and credits only the 4.50 ps of trunk that ``cfg_close`` shares with it. The
divider's spread is charged to this path, where a ``cfg_clk`` register's path
gets it back:

=========================================  ==========  ==========  ==========
Part (early, ps)                           flat        1.0 view    1.0.1 view
=========================================  ==========  ==========  ==========
``core_clk`` port to ``cfg_close``         236.05      5.14 at     5.14 at
                                                       the pin     the pin
``cfg_close`` clock to output              53.88       395.00      395.00
data path to the port                      109.23      (model      (model
                                                       arc)        arc)
arrival at ``s_axi_rvalid``                399.16      400.14      400.14
reference arrival                          263.46      247.03      247.03
reconvergence credit                       4.50        none        none
required time                              266.96      255.03      255.03
slack                                      132.20      145.11      145.11
=========================================  ==========  ==========  ==========

``s_axi_rready``, setup at SS. Flat timing takes the reference register's late
arrival into the input budget (780 + 287.24 ps) and credits 16.44 ps for the
source path common to it and the capturing register ``u_regs/state[0]``: the
divider and its buffers, whose early and late delays (113.88 and 130.31 ps)
enter the budget on one side and the capture on the other. The view session
added the same late arrival, but its model's setup arc holds the capture
clock's early source path, and no credit was given. That cost 16.44 ps on
every AXI input at SS. The remaining 4.07 ps at ``s_axi_rready`` is the
lumped pin load given below.

=========================================  ==========  ==========  ==========
Part (ps)                                  flat        1.0 view    1.0.1 view
=========================================  ==========  ==========  ==========
input budget with the reference arrival    1067.24     1067.24     1050.80
port driver                                in the      14.90       14.90
                                           next cell
reconvergence credit                       16.44       none        in the
                                                                   budget
slack                                      306.86      286.36      302.79
=========================================  ==========  ==========  ==========

The output and input differences were nearly equal and opposite by chance.
They have two causes, one in the model writer and one in the check.

The model writer
^^^^^^^^^^^^^^^^

Where an output is reached from registers of two clocks, the layout tool's
model writer keeps the paths of one clock only, the ``core_clk`` ones where
there are any, for the early and the late arcs alike, whatever their delay. A
false path or a multicycle path on the ``core_clk`` register does not change
that, and OpenROAD's writer has no ``cfg_clk`` arcs at all. The divided clock
case below shows it. In the block, ``cfg_close`` forces ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low,
so the 1.0 models held the ``cfg_close`` paths of these five outputs only. In
flat timing that path is the longest for three of them and the shortest for
``s_axi_rvalid``, so neither writer choice alone could serve.

``cfg_close`` loads only at ``core_clk`` edges that are also ``cfg_clk`` rising
edges, which an RTL assertion holds, and the constraints give its paths into
``cfg_clk`` two ``core_clk`` cycles for that reason. The model session
(``flow/handoff.tcl``) now defines ``cfg_clk`` on the clock pin of
``cfg_close`` as well as on ``u_clocks/u_cfg_buf/Y``. The register then
launches at the same edges as in its two-cycle path, with its own clock
arrival, and the writer keeps the paths of both registers. Only the arcs of
the five handshake outputs changed, in both functional models. The layout
tool warns that it leaves out the ``-to`` part of the multicycle path; that
path no longer matters to the model.

The check
^^^^^^^^^

Two corrections were made in ``scripts/check_views``.

* An input budget on ``cfg_clk`` gets the spread of the clock's source latency
  as credit, because flat timing gives that credit on every path that
  ``cfg_clk`` both launches (through the budget's reference) and captures.
  Every AXI4-Lite input is captured by a ``cfg_clk`` register.
* An output is judged by its arrival. Against a budget on ``cfg_clk``, flat
  timing takes the reference at the opposite corner of its source path, and
  credits that back only to paths launched through the divider. A path from
  ``cfg_close`` is charged the divider's spread less the common trunk (16.44
  less 4.50 ps at SS), and a single model arc cannot tell the two launches
  apart. That charge is a property of the budget, which names a ``cfg_clk``
  register, and not of the block's delays. After the model fix, the handshake
  outputs' slack still differs by 11 to 13 ps at SS for that reason, while
  their arrivals agree within 1.2 ps.

The divided clock case
----------------------

``make views_case`` places and routes a small block
(``tests/cases/views/divider_case.v``) with the block's clock structure: a
divider on the first trunk buffer, ``u_clocks/u_cfg_buf``, a ``cfg_clk``
register behind five buffers driving ``s_axi_rvalid`` through an AND gate, and
a ``core_clk`` register ``u_clocks/cfg_close`` on the gate's other input,
with the block's kind of constraints. It extracts the case, writes its
abstract and models with ``flow/handoff.tcl`` twice, once from the
constraints' clocks alone as release 1.0 did and once as the hand-off now
does, and runs the same check on both. It takes 35 seconds:

::

    views_case: checking the constrained views
    check_views: FAIL func SS AXI4-Lite output setup: 1 of 1 ports differ from flat by more than 5 ps, most at s_axi_rvalid (+188.13 ps)
    check_views: FAIL func FF AXI4-Lite output setup: 1 of 1 ports differ from flat by more than 5 ps, most at s_axi_rvalid (+99.42 ps)
        func  SS     AXI4-Lite      output setup     1   407.90   596.02 +188.12  +188.13  s_axi_rvalid
        func  SS     AXI4-Lite      output hold      1    -5.68     5.53  +11.21    +0.07  s_axi_rvalid
    check_views: FAIL, 2 findings
    views_case: checking the handoff views
        func  SS     AXI4-Lite      output setup     1   407.90   407.35   -0.55    -0.55  s_axi_rvalid
        func  SS     AXI4-Lite      output hold      1    -5.68     5.53  +11.21    +0.07  s_axi_rvalid
        func  FF     AXI4-Lite      output setup     1   507.93   507.70   -0.23    -0.23  s_axi_rvalid
        func  FF     AXI4-Lite      output hold      1    -9.23    -3.44   +5.79    +0.07  s_axi_rvalid
    check_views: PASS
    views_case: PASS, the check fails the constrained model and passes the hand-off's

From the constraints' clocks alone, the model's late arc at ``s_axi_rvalid``
at SS is the ``cfg_close`` path (151.6 ps at the table's first point), where
the hand-off's model gives the register path, 324.4 ps. The hold row shows the budget's charge on the ``cfg_close`` path
(slack +11.21 ps) against an arrival within 0.07 ps. The case's hold slack is
negative because it has no hold repair, which does not matter to the
comparison.

Results
-------

Worst slack in ps from ``make check_views`` on the 1.0 views and check, and
on the 1.0.1 views and check, with the largest difference at one port of the
group (view minus flat, positive where the view reads better; outputs by
their arrival in 1.0.1). Differences above 5 ps fail.

==========================  =====  =======  =======  =======  =======  =======  =======
Group                       Check  SS flat  SS 1.0   SS now   FF flat  FF 1.0   FF now
==========================  =====  =======  =======  =======  =======  =======  =======
input stream, inputs        setup  138.96   +1.03    +1.03    249.05   +0.72    +0.72
input stream, inputs        hold   75.10    -0.62    -0.62    26.94    -0.59    -0.59
``in_ready``                setup  214.52   -0.93    -0.92    290.19   -0.68    -0.68
``in_ready``                hold   116.26   +0.70    +0.70    60.20    +0.54    +0.54
``out_ready``               setup  50.08    +3.03    +3.03    176.64   +1.67    +1.67
``out_ready``               hold   57.42    +0.66    +0.66    20.57    +0.11    +0.11
output stream, outputs      setup  145.21   -1.06    -1.06    238.35   -0.83    -0.83
output stream, outputs      hold   111.46   +0.99    +0.98    55.81    +0.70    +0.70
AXI4-Lite, inputs           setup  185.62   -20.50   -4.07    379.45   -11.45   -2.67
AXI4-Lite, inputs           hold   41.35    -18.56   +5.63    17.43    -9.61    +4.01
AXI4-Lite, outputs          setup  415.62   +22.59   -1.21    497.71   +5.29    -1.01
AXI4-Lite, outputs          hold   109.49   +16.52   +1.13    57.12    +18.79   +0.71
``cfg_phase``               setup  208.61   -0.86    -0.86    263.16   -0.70    -0.70
``cfg_phase``               hold   97.47    +0.83    +0.83    53.24    +0.57    +0.56
test inputs, shift          setup  6712.73  -7.39    -7.39    6828.05  -6.71    -6.71
test inputs, shift          hold   42.27    +10.62   +10.62   14.03    +7.63    +7.63
test outputs, shift         setup  6486.69  +1.63    +1.64    6738.07  -1.12    -1.12
test outputs, shift         hold   115.30   +1.39    +1.39    57.84    +0.77    +0.77
==========================  =====  =======  =======  =======  =======  =======  =======

The 13 unread AXI inputs, the 8 constant AXI outputs, ``test_mode`` and
``scan_en`` are untimed in both sessions. The check now fails with five
findings, all on inputs:

::

    check_views: FAIL func SS AXI4-Lite input hold: 2 of 65 ports differ from flat by more than 5 ps, most at s_axi_wdata[20] (+5.63 ps)
    check_views: FAIL shift SS test input setup: 1 of 18 ports differ from flat by more than 5 ps, most at scan_in[1] (-7.39 ps)
    check_views: FAIL shift SS test input hold: 2 of 18 ports differ from flat by more than 5 ps, most at scan_in[1] (+10.62 ps)
    check_views: FAIL shift FF test input setup: 1 of 18 ports differ from flat by more than 5 ps, most at scan_in[1] (-6.71 ps)
    check_views: FAIL shift FF test input hold: 2 of 18 ports differ from flat by more than 5 ps, most at scan_in[1] (+7.63 ps)

What exceeds 5 ps
-----------------

Four inputs differ by more than 5 ps. Their first cell lies far from the pin,
and a Liberty pin holds one capacitance, so the model lumps the net's wire
into the pin. The port driver then sees the whole capacitance without the
wire's resistance, and the wire's delay and slew reach the first cell through
the model's arcs, which were written from an ideal edge at the pin. The view
reads hold better and setup worse at these pins:

==================  ==================  =========  ==========  ==========
Port                First cell          Distance   SS hold     FF hold
==================  ==================  =========  ==========  ==========
``scan_in[1]``      ``hold16127``       108.7 µm   +10.62      +7.63
``scan_in[0]``      ``rebuffer418``     109.0 µm   +6.78       +5.19
``s_axi_wdata[20]`` ``input264``        56.1 µm    +5.63       +4.01
``s_axi_awvalid``   ``input249``        48.0 µm    +5.24       +3.62
==================  ==================  =========  ==========  ==========

At ``scan_in[1]`` (25.9 fF on the pin) the port driver takes 31.1 ps in the
view and 37.9 ps flat, and the hold arc is 14.8 ps shorter than the flat path
from the pin gives. Neither the model writer nor the Liberty format carries a
pin's resistance, and the writer gives the same model with or without the
data inputs' driving cells, which was tried at SS. The stream inputs, whose
buffers lie within 4 µm of their pins, agree within 1.1 ps. The check keeps
failing on these four pins, and the row ``check_views`` in
``signoff/pending`` states the figures. The integration notes give the hold
margin that the chip keeps at them, which makes the models safe to use there.
Moving the first cells to the pins is a layout change for the next release.

Planted faults
--------------

Two bad views were built outside the repository and checked with
``make check_views VIEWS=...`` in release 1.0. With the ``setup_rising`` arc
of ``in_data[0]`` removed from ``ccf_ss.lib``, the check printed:

::

    check_views: FAIL func SS in_data[0] setup: timed flat but not from the view

With ``in_data[0]`` moved to the north edge on M5 in ``ccf.lef``:

::

    check_views: FAIL ccf.lef: in_data[0] is on the north edge, where the specification has the input stream west
    check_views: FAIL ccf.lef: in_data[0] is on M5, where the pin placer puts the west edge on M4

The divided clock case fails the model written from the constraints' clocks
in every run of ``make views_case``.

What was not checked
--------------------

The resets are not compared. Their set_max_delay bound becomes a setup arc to
``core_clk`` in the models, and hold is not checked on them. ``test_mode`` and
``scan_en`` have no arc in any model, because both modes hold them by case
analysis. No model was written for TT. No route from a chip to the
abstract's pins was tried, and the abstract was not compared with the GDS.
The input credit assumes that every AXI4-Lite input is captured on
``cfg_clk``, which holds in the netlist of the RTL freeze and which the check
does not test.
