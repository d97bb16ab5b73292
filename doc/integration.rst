Thirlmere-CCF integration
=========================

The chip carries four instances of ``ccf``, each serving 16 receive chains.
Each is a hard macro, placed and routed flat, with its own clock tree, power
grid and scan chains. This page gives what you need to place one, connect it
and bring it up. The behaviour at the ports is specified in the Thirlmere-CCF
interface, and the structure behind it in the Thirlmere-CCF specification.

Release 1.4
-----------

Release 1.4 is a change in metal on the routed release 1.3. It adds the
saturation status (STATUS[5] SATURATED and STATUS[11:8] SAT_CHAIN) and gives
version 2 in ID[15:8], as the Thirlmere-CCF interface describes (section
Saturation status). Software that reads version 2 can rely on the two
fields, and software written for version 1 sees bits that read 0 there
before.

The cells, their places and the filler are those of 1.3, and so are the
pins, the outline and the supply layers. The change reconnects pins of
spare and existing cells and routes the touched nets again on M1 to M7, so
these masks change and the others stay:

================================  ==================================================
Layers                            In 1.4
================================  ==================================================
wells, diffusion, poly, contacts  as in 1.3 (no cell added, moved, resized or removed)
M1 to M7, V1 to V6                changed, 471 nets routed again
M8, M9, V7, V8                    as in 1.3
================================  ==================================================

The abstract ``views/ccf.lef`` is unchanged. The timing models are written
again from the change's layout and committed in ``views/eco/``, and the
change's sign-off checks both against the views that it builds. The clock
report of the change, at SS, counts the nine new flops:

=========================  ==========  ==========  =========  ======  ======
Clock                      Sinks       Earliest    Latest     Skew    Target
=========================  ==========  ==========  =========  ======  ======
``core_clk``               6,594       252.0 ps    301.1 ps   49.1    380 ps
``cfg_clk``                284         273.9 ps    287.1 ps   13.3    380 ps
both together              6,878       252.0 ps    301.1 ps   49.1
=========================  ==========  ==========  =========  ======  ======

The latest sink is a saturation flag behind its spare clock gate. The mean
``core_clk`` arrival is 268.7 ps, as in 1.3 within 0.2 ps, so a chip tree
balanced to 1.3 needs no change. Chains 12 and 13 hold 433 flops each, and
the other 14 chains 428 or 429 as before. Power at the workload is 70.0 mW
with 3 mW added to each macro, and the static drop 1.40% on VDD and 1.58%
on VSS, as in 1.3.

Outline and pins
----------------

The block is 219.564 × 137.430 µm (30,175 µm²), fixed from RTL freeze, with
the long side east to west. Every signal pin is on M4 (west and east edges)
or M5 (north and south edges). Positions are pin centres, measured from the
block's lower left corner.

=================================  =====  ======  =====  ======================
Interface                          Pins   Edge    Layer  Range (µm)
=================================  =====  ======  =====  ======================
``core_clk``, ``core_rst_n``,      4      south   M5     x 3.180 to 5.052,
``cfg_rst_n``, ``cfg_phase``                             ``core_clk`` at 3.180
AXI4-Lite (``s_axi_*``)            106    south   M5     x 5.676 to 71.196
input stream (``in_*``)            73     west    M4     y 64.716 to 84.396
output stream (``out_*``)          71     east    M4     y 50.988 to 86.412
``test_mode``, ``scan_en``,        34     north   M5     x 138.012 to 168.108
``scan_in``, ``scan_out``
=================================  =====  ======  =====  ======================

The input stream edge faces the down-converter, which abuts the block, and
the output stream edge faces the beamformer across a channel. On the south
edge ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase`` and the
AXI4-Lite pins stand in one run from the south-west corner east, 0.624 µm
apart, with no other port between. The nearest AXI4-Lite pin
(``s_axi_awaddr[0]``) is 2.496 µm from ``core_clk`` and the farthest
(``s_axi_rvalid``) 68.016 µm, centre to centre along the edge. The test pins
stand on the north edge between TB0 and the output buffers, where the
standard-cell rows reach the edge.

Every input that the block reads, ``core_clk`` aside, drives one buffer, and
every AXI4-Lite output and ``cfg_phase`` is driven by one buffer. Each of
these cells stands on the row nearest its pin, 2.25 to 3.02 µm from it,
centre to centre, except 17 buffers of the input stream, which stand on the
next row, 0.27 µm farther in. The first cells of both resets, the AXI4-Lite
ports' cells and the driver of ``cfg_phase`` stand on the lowest row of the
strip of port cells under IB4 to IB7, 2.25 to 2.28 µm from their pins.
``core_clk`` drives the clock trunk. The 13 AXI4-Lite inputs that the
register map leaves unread drive nothing.

Release 1.1 and release 1.2 moved pins, so the abstract of each release
differs from the one before:

=====================================  ==========================  ==========================  ==========================
Interface                              1.0                         1.1                         1.2
=====================================  ==========================  ==========================  ==========================
clock, resets, ``cfg_phase``, south    x 3.180 to 14.124           x 3.180 to 14.124           x 3.180 to 5.052
AXI4-Lite, south                       x 89.100 to 173.868, in     x 137.676 to 167.916, in    x 5.676 to 71.196, in
                                       front of TB1 and its pin    front of the register side  front of the port cell
                                       channel                                                 strip, beside the clock
test pins, north                       x 132.396 to 173.868,       x 138.012 to 168.108        x 138.012 to 168.108
                                       partly in front of TB0
input stream, west                     y 67.884 to 84.012          y 64.140 to 79.500          y 64.716 to 84.396
output stream, east                    y 50.988 to 68.364          y 50.988 to 68.748          y 50.988 to 86.412
=====================================  ==========================  ==========================  ==========================

Release 1.3 keeps every pin of 1.2, and its abstract equals 1.2's. The
stream pins, which the pin placer had chosen with each layout, are now placed
from a table written from the 1.2 abstract (``make stream_pins``), so later
layouts keep them too.

The budgets that the block was closed to are these:

=============================  ==============================================
Interface                      Budget in ``func``
=============================  ==============================================
input stream                   320 ps input and output delay on ``core_clk``,
                               4 fF load
output stream                  355 ps input and output delay on ``core_clk``,
                               20 fF load
AXI4-Lite                      780 ps on ``cfg_clk``, 8 fF load
``cfg_phase``                  355 ps on ``core_clk``
resets                         asynchronous, 709 ps bound to the synchronizer
test ports                     3.0 ns in ``shift``
=============================  ==============================================

The budgets assume a BUFx4_ASAP7_75t_L driving every input (BUFx8_ASAP7_75t_L
on ``core_clk``) and 5 fF on the pins that the table does not load.

Clock
-----

You drive ``core_clk`` at 1.41 GHz (709 ps) into the pin at the south-west
corner. The block makes ``cfg_clk`` inside with a clock gate on ``core_clk``
that opens in every second cycle, so there is no second clock pin. The gate
and the divider flop that enables it are ``core_clk`` sinks of the block's
tree, and ``test_mode`` holds the gate open in scan shift.

The clock report of the release 1.3 run gives, at SS with the routed
parasitics and the macros counted as sinks:

=========================  ==========  ==========  =========  ======  ======
Clock                      Sinks       Earliest    Latest     Skew    Target
=========================  ==========  ==========  =========  ======  ======
``core_clk``               6,585       251.9 ps    285.0 ps   33.2    380 ps
``cfg_clk``                284         273.3 ps    287.2 ps   13.9    380 ps
both together              6,869       251.9 ps    287.2 ps   35.3
=========================  ==========  ==========  =========  ======  ======

The skew target is 60 ps in each clock and across both. The earliest sink is
the clock pin of an input buffer SRAM (``u_input/u_ib0/u_macro``) and the
latest a round stage flop. The 84 spare flops have no clock until a change
in metal connects one, and are not counted. Balance the chip's tree to the
block's mean insertion of 268.5 ps at SS, not to zero. The port budgets
count from a register near that mean, so the timing models already hold the
block's tree. Release 1.2 had a mean of 283.4 ps, so a chip tree balanced to
1.2 must be retimed.

AXI master on ``core_clk``
^^^^^^^^^^^^^^^^^^^^^^^^^^

The AXI ports are synchronous to ``cfg_clk``, which you do not see. The block
shows its phase on ``cfg_phase``, which is high in the ``core_clk`` cycle that
ends on a ``cfg_clk`` rising edge. A master that runs on ``core_clk`` must:

* sample the block's AXI outputs only at a ``core_clk`` edge that ends a cycle
  in which ``cfg_phase`` is high
* change its own AXI outputs only at such an edge, so that they are stable for
  the whole ``cfg_clk`` cycle of two ``core_clk`` cycles
* treat the AXI paths as two-cycle paths on ``core_clk`` in its own
  constraints, since the block allows 780 ps of the 1418 ps period.

A handshake is complete only at such an edge. ``cfg_phase`` stays low while
``cfg_clk`` is stopped, which happens only while both resets are asserted, so
a master that follows these rules never sees a transfer then.

Resets
------

``core_rst_n`` resets the stream side and ``cfg_rst_n`` the register side.
Both are active low and may be asserted asynchronously, and you need no
synchronizer of your own. Each must stay low for at least 16 ``core_clk``
cycles with ``core_clk`` running. You may release them in any order, or on the
same edge.

The block closes each port before the logic behind it takes reset, and opens
it only after the logic has left reset. ``in_ready`` and the AXI ready outputs
therefore stay low for a few cycles after you release a reset, and your
masters must wait for them. Note that a reset of one domain leaves the other
running. A core reset alone keeps the registers and the live taps, and a
register reset alone does not touch the stream. Only both resets together
return the tap banks to their power-on state (TB0 active, swap logic idle).

Bring-up
--------

Both tap banks are undefined at power-on, so you must load taps before the
first slot. After both resets TB0 is active and TB1 is the shadow.

1. Release both resets. A write that you offer before the register side has
   left reset waits until it is taken.
2. For every chain (0 to 15) and gain state (0 to 3), write TAP_STAGE0 to
   TAP_STAGE7 with the taps, TAP_ADDR with {chain, gain}, and TAP_COMMAND with
   WRITE. Wait for the OKAY response before the next word.
3. Optionally read words back with READ to check them.
4. Write SWAP to CONTROL. STATUS.SWAP_PENDING is then set, and further tap
   commands return SLVERR until the swap has been taken and has drained.
5. Start the input stream with a chain 0 beat that carries ``in_slot_start``.
   That beat ends resynchronization and takes the swap, so the first slot is
   filtered with the loaded taps.

STATUS.SYNCED shows that the input is in step, and STATUS.PRIMED that the
output has started, 1008 beats later. Every sample then leaves 126 samples of
its own chain after it arrived. To change taps later, wait for SWAP_PENDING to
clear, load the shadow bank in the same way and request a swap, which is taken
at the next slot start.

Power
-----

The supply pins, VDD and VSS, are on M9 only. Each rail has 18 stripes,
1.6 µm wide at a 12 µm pitch, running north to south from y 2.151 to
135.279 µm. VDD stripes start at x 6.56 µm and VSS stripes at x 3.36 µm.
Below them the block has an M8 mesh and M7, M6 and M5 straps down to the M1
and M2 rails, and every SRAM has straps of its own. Connect the chip's grid to
every M9 stripe along its whole length. M8 is blocked over the whole block,
and signals inside it use M2 to M7.

The block's own static drop is 1.40% on VDD and 1.58% on VSS at the
workload, taken from its M9 pins as ideal sources, with 3 mW added to each
SRAM macro for the drop, the requirements' figure for a macro at full
access. The worst drop lies at the east edge beside the output stream
(216.8, 51.3 µm). The limit is 3% per rail, so the drop of the chip's grid
down to the pins must fit in what the chip's supply budget leaves after
that.

Power at the workload is 28.0 mW at the typical corner, or 70.0 mW with the
3 mW added to each macro (1.2: 28.8 and 70.8 mW). Every SRAM clock is gated
by the macro's own access, so the SRAMs take 8.3 mW. The clock tree takes
3.5 mW and the flops 6.9 mW. The SRAM figures rest on the typical-only
macro Liberty and are estimates.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the north edge, with 428 or 429 flops each (6,855 in all) in release 1.3. In
1.4 the nine new flops of the change in metal are on chains 12 and 13, which
hold 433 flops each (6,864 in all). Within each chain
the flops follow their clock leaves, so the order is that of the routed
netlist, not of the RTL. The spare flops are on no chain. In shift you hold
``test_mode`` and ``scan_en`` high and run ``core_clk`` at 100 MHz.
``test_mode`` then holds the ``cfg_clk`` gate open, so one clock shifts
every chain. The scan ports are timed with 3.0 ns of input and output delay
in that mode. Every other clock gate takes ``scan_en`` on its test enable, so
the SRAM clocks run in the shift too. Outside scan shift ``scan_out`` is 0. In functional operation tie
``test_mode`` and ``scan_en`` low. Note that the chains invert at each flop,
because the scan flop has only an inverted output, so a pattern generator
must read the netlist rather than assume a plain shift register.

Spare cells
-----------

The block holds 42 groups of spare cells for changes in metal, named
``spare_NN_ROLE`` with NN from 00 to 41. Each group is one row of 14 cells
with every input on the group's own TIELO (``spare_NN_tie``) and every
output open:

=================  =========  ============================================
Cell               Per group  Roles
=================  =========  ============================================
SDFHx1             2          ``flop0``, ``flop1`` (on no scan chain)
ICGx1              1          ``clock_gate``
NAND2x1            2          ``nand0``, ``nand1``
NOR2x1             2          ``nor0``, ``nor1``
AO22x1             1          ``ao22``
OAI22x1            1          ``oai22``
XOR2x1             1          ``xor``
INVx2              2          ``inverter0``, ``inverter1``
BUFx4              1          ``buffer``
TIELOx1            1          ``tie``
=================  =========  ============================================

The groups stand on a grid about 25 um apart over the core, closer over the
round stage, the output stage and the register side, so that every row
position lies within 25 um of a group centre, and within 15 um in those
regions. ``flow/spares.txt`` gives the mix and the regions, and ``make
check_spares`` lists each group's place. A change in metal reconnects the
pins of these cells and leaves their places. The spare flops and gates have
no clock until one is connected, and the clock gating report lists them
apart. Together they take 86.3 um2 and leak 0.80 uW at TT.

Release 1.4 uses 78 of the 588 cells in 20 groups: 9 SDFHx1, 1 ICGx1, 10
NAND2x1, 24 NOR2x1, 9 AO22x1, 6 OAI22x1, 2 XOR2x1, 11 INVx2 and 6 BUFx4
(``make eco_check_spares`` lists them). Every group keeps free cells, so
every row position still lies within the grid distances of a group.

Port timing from the views
--------------------------

The timing models hold the block's delays without on-chip variation. Time
them as any other cell of the chip, with the chip's 5% late and early derate
on their cell delays. Their setup and hold checks already carry the block's
own derate. The AXI4-Lite arcs are on ``core_clk``, so the chip times them as
two-cycle paths, as described under AXI master on ``core_clk``. ``test_mode``
and ``scan_en`` have no arcs, because both modes hold them by case analysis,
and the resets have setup arcs only.

The view check times the interface from the models, derated so, with the
budgets above, and compares it with flat timing of the routed block at the
same corner. An output is compared by its earliest and latest arrival, and
an input by its worst slack. Worst slack in ps for each group, and the
largest difference at one port (view minus flat, positive where the view
reads better), from the check on the layout of release 1.3 (see the run
record "Release 1.3"):

===========================  =====  =======  =======  ======  =======  =======  =====
Group                        Check  SS flat  SS view  port    FF flat  FF view  port
===========================  =====  =======  =======  ======  =======  =======  =====
input stream, inputs         setup  136.41   137.40   +1.0    246.72   247.43   +0.7
input stream, inputs         hold   76.47    75.87    -0.6    29.68    29.17    -0.5
``in_ready``                 setup  226.98   225.90   -1.1    297.78   296.81   -1.0
``in_ready``                 hold   112.12   113.11   +1.0    53.96    54.63    +0.7
``out_ready``                setup  69.37    72.23    +2.9    190.14   191.72   +1.6
``out_ready``                hold   58.46    58.61    +0.1    24.67    24.54    -0.1
output stream, outputs       setup  157.74   156.74   -1.1    243.44   242.49   -1.1
output stream, outputs       hold   95.46    96.49    +1.1    49.05    49.67    +0.8
AXI4-Lite, inputs            setup  264.52   265.62   +1.1    417.66   418.37   +0.8
AXI4-Lite, inputs            hold   96.44    95.71    -0.8    47.59    46.97    -0.7
AXI4-Lite, outputs           setup  371.52   379.93   -1.4    488.67   493.33   -1.1
AXI4-Lite, outputs           hold   129.93   130.93   +1.1    65.31    66.06    +0.8
``cfg_phase``                setup  153.14   151.93   -1.2    240.62   239.64   -1.0
``cfg_phase``                hold   155.06   156.03   +1.0    75.83    76.39    +0.6
test inputs, shift           setup  6749.94  6751.04  +1.1    6846.41  6847.02  +0.8
test inputs, shift           hold   46.85    46.25    -0.7    20.25    19.76    -0.6
test outputs, shift          setup  6596.91  6595.90  -1.4    6784.37  6783.58  -1.2
test outputs, shift          hold   137.76   139.25   +1.5    69.46    70.34    +1.0
===========================  =====  =======  =======  ======  =======  =======  =====

Every port agrees with flat timing within 2.9 ps, ``out_ready`` setup at SS
the largest. In release 1.1 the models read the hold of three AXI4-Lite
inputs up to 12.1 ps worse than flat timing, through a cell with two inputs
on one net and through the input buffer behind an ideal pin edge. Synthesis
now maps no such cell, and the models are written with the port drivers'
transitions of flat timing and each input of a gate timed alone, as flat
timing does, so no margin is needed at any port.

Hand-off views
--------------

``make handoff`` builds the views from the final layout and writes them to
``build/flow/handoff/``. The abstract and the SS and FF models of ``func``
are also committed in ``views/``, and every sign-off run checks that they
equal the ones just built. For release 1.4, ``make eco_handoff`` builds the
same views of the change into ``build/eco/handoff/``, its abstract equals
``views/ccf.lef``, and its SS and FF models of ``func`` are committed in
``views/eco/``.

=========================  ====================================================
File                       View
=========================  ====================================================
``ccf.gds``                layout, with the macros merged
``ccf.lef``                abstract: outline, pins, obstructions on M1 to M8,
                           supply pins on M9
``ccf_ss.lib``             timing model of ``func`` at SS (0.63 V, 100 C)
``ccf_ff.lib``             timing model of ``func`` at FF (0.77 V, 0 C)
``ccf_shift_ss.lib``,      timing models of ``shift``, where ``scan_out``
``ccf_shift_ff.lib``       has arcs
``ccf.v``                  routed netlist
``ccf_ss.spef``,           parasitics at the SS and FF extraction corners
``ccf_ff.spef``
``ccf_func.sdc``,          constraints of the two modes
``ccf_shift.sdc``
=========================  ====================================================

Each model is written in a session with only its corner loaded, from
constraints without driving cells. Build them after ``make final``, or from
a clean checkout with ``make signoff``, which builds every stage first.

Known limits
------------

* The SRAMs have a typical timing view only. Paths through them are timed
  with a 10% derate and are estimates, in the models too, and so are the
  SRAM power and its share of the IR drop.
* The DRC deck runs on windows that sign-off draws, 62 of the die's 308 in
  each run. For release 1.3 it ran on 180 windows over 9 draws with no
  marker; 128 windows, 67 of them over the macro rows that the draw never
  reached, have no DRC from sign-off. For release 1.4 see the run record
  "Release 1.4" for the draws of the windows that the change touches.
* The mutation run of release 1.0 left mutant 90 (the input hold register's
  index loaded in every cycle), which is proved equivalent, so no test can
  kill it. Release 1.1's mutation run left no survivor.
* Of the block's worst hold slack, +13.5 ps at FF in both modes, 6 ps is
  its reserve for the chip's flat timing, since hold inside a block has read
  4 to 6 ps worse in flat timing than alone. The rest, 7.5 ps, is what a
  change in metal may spend before it needs spare buffers.
