Thirlmere-CCF integration
=========================

The chip carries four instances of ``ccf``, each serving 16 receive chains.
Each is a hard macro, placed and routed flat, with its own clock tree, power
grid and scan chains. This page gives what you need to place one, connect it
and bring it up. The behaviour at the ports is specified in the Thirlmere-CCF
interface, and the structure behind it in the Thirlmere-CCF specification.

Release 3.1
-----------

Release 3.1 mends three faults that legal input could reach at an order
error: a tap command answered OKAY while the old bank was still read, a
due output beat offered twice and the next one never, and a sequencer that
stopped until a core reset. The interface gives the outcomes, and 3.1
keeps them. Both layouts are laid out again from the mended RTL, so every
mask of both is new, and both are signed off at both grades. Outlines, pins,
abstracts, ports, clocks, modes, budgets and constraints are 3.0's, and the
timing models in ``views/`` and ``views/compact/`` are written again from the
new layouts. ID is unchanged, and software needs no change.

Release 2.0
-----------

Release 2.0 is a new layout of the block, so every mask is new. The same
layout is signed off at two grades, 1.41 GHz and 1.6 GHz, and parts are
sorted at test, so every die carries 2.0 whichever grade it is sold at. The
level ``ccf``, its top module, the clocks, the modes, the ports, the pins,
the macros and their places and the outline are those of 1.4, and the
abstract ``views/ccf.lef`` equals 1.3's. The function is 1.4's, saturation
status included (STATUS[5] SATURATED, STATUS[11:8] SAT_CHAIN and version 2
in ID[15:8], as the Thirlmere-CCF interface gives in section Saturation
status), now held in the RTL. Software cannot tell 1.4 from 2.0 by ID, and
needs no change.

Each grade has its own timing models and its own period, and both use one
set of constraints:

===========================  ==============================  ==============================
Item                         1.41 GHz                        1.6 GHz
===========================  ==============================  ==============================
``core_clk``, ``cfg_clk``    709 ps, 1418 ps                 625 ps, 1250 ps
timing models of ``func``    ``views/ccf_ss.lib``,           ``views/ccf_1g6_ss.lib``,
                             ``views/ccf_ff.lib``            ``views/ccf_1g6_ff.lib``
hand-off folder              ``build/flow/handoff/1g41/``    ``build/flow/handoff/1g6/``
period file                  ``ccf_period.sdc`` (709)        ``ccf_period.sdc`` (625)
constraints                  ``ccf_func.sdc``,               ``ccf_func.sdc``,
                             ``ccf_shift.sdc``               ``ccf_shift.sdc``
abstract                     ``views/ccf.lef``               ``views/ccf.lef``
power added to each macro    3.0 mW                          3.4 mW
for the static drop          (section Power)                 (section Power)
===========================  ==============================  ==============================

``ccf_func.sdc`` and ``ccf_shift.sdc`` take the ``core_clk`` period in ps
from the variable ``CCF_CORE_PERIOD_PS`` and stop with an error when it is
not set. Each grade's ``ccf_period.sdc`` holds one line that sets it
(``set ::env(CCF_CORE_PERIOD_PS) 709`` or ``625``), so you read the file of
your grade ahead of ``ccf_func.sdc`` or ``ccf_shift.sdc``, or set the
variable in the environment of your timer. The port budgets are the same at
both grades (section Outline and pins).

At both grades every sample leaves 126 samples of its own chain after it
arrived. In cycles that is 1446 at 7 beats in 10 cycles, the testbench's
cadence. The radio's load at 1.6 GHz is 384 beats in 625 cycles (61.4%), at
which the latency comes to about 1,646 cycles. That figure is derived from
the cadence and the read-out's fixed delay, and was not run, because the
testbench has no setting for that rate.

Release 1.4 (commit ``f448293``) builds from its own commit, with its change
in metal and its views, which are no longer in this release.

Release 3.0: the compact layout
-------------------------------

Release 3.0 holds two products from the same RTL and netlist, and so does
3.1. The standard layout has release 2.0's outline and pins: its views in
``views/`` and everything below this section stand for it. The compact layout is a second
hard macro for slots smaller than the standard outline, 10% smaller in area.
Both are signed off at both grades, and the function, the ports, the clocks,
the modes, the budgets, the constraints, the period files and the software
view are the same. A chip places one or the other; they share no view.

=============================  ==============================  ==============================
Item                           Standard layout                 Compact layout
=============================  ==============================  ==============================
outline                        219.564 x 137.430 um            208.602 x 130.140 um
                               (30,175 um2, 1.598:1)           (27,147 um2, 1.603:1)
abstract                       ``views/ccf.lef``               ``views/compact/ccf.lef``
timing models, 1.41 GHz        ``views/ccf_ss.lib``,           ``views/compact/ccf_ss.lib``,
                               ``views/ccf_ff.lib``            ``views/compact/ccf_ff.lib``
timing models, 1.6 GHz         ``views/ccf_1g6_ss.lib``,       ``views/compact/ccf_1g6_ss.lib``,
                               ``views/ccf_1g6_ff.lib``        ``views/compact/ccf_1g6_ff.lib``
hand-off folder                ``build/flow/handoff/``         ``build/compact/handoff/``
built by                       ``make handoff``                ``make handoff LAYOUT=compact``
sign-off configurations        ``signoff/ccf.toml``,           ``signoff/ccf_compact.toml``,
                               ``signoff/ccf_1g6.toml``        ``signoff/ccf_compact_1g6.toml``
=============================  ==============================  ==============================

Every pin of the compact layout stands on the same edge, on the same layer
and in the same order as in the standard layout. What moves:

=================================  =====  ======  =====  ======================  ======================
Interface                          Pins   Edge    Layer  Standard (um)           Compact (um)
=================================  =====  ======  =====  ======================  ======================
``core_clk``, ``core_rst_n``,      4      south   M5     x 3.180 to 5.052        the same
``cfg_rst_n``, ``cfg_phase``
AXI4-Lite (``s_axi_*``)            106    south   M5     x 5.676 to 71.196       the same
input stream (``in_*``)            73     west    M4     y 64.716 to 84.396      y 61.884 to 77.628
output stream (``out_*``)          71     east    M4     y 50.988 to 86.412      y 50.988 to 79.164
``test_mode``, ``scan_en``,        34     north   M5     x 138.012 to 168.108    x 123.612 to 163.212
``scan_in``, ``scan_out``
=================================  =====  ======  =====  ======================  ======================

The stream pins keep their order and are mapped onto the compact layout's
lower middle band, at least two M4 tracks apart. Inside the block, the
buffer pairs' channels are 5 um and the tap banks' 7 um, and TB1 stands
41.45 um further east, beside the south output buffers (the specification,
section Compact layout). The supply pins are on M9, as in the standard
layout. Each grade's figures of the compact layout stand in the README.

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

The budgets that the block was closed to are these, the same in picoseconds
at both grades:

=============================  ==============================================
Interface                      Budget in ``func``
=============================  ==============================================
input stream                   320 ps input and output delay on ``core_clk``,
                               4 fF load
output stream                  355 ps input and output delay on ``core_clk``,
                               20 fF load
AXI4-Lite                      780 ps on ``cfg_clk``, 8 fF load
``cfg_phase``                  355 ps on ``core_clk``
resets                         asynchronous, one ``core_clk`` period (709 or
                               625 ps) bound to the synchronizer
test ports                     3.0 ns in ``shift``
=============================  ==============================================

The budgets assume a BUFx4_ASAP7_75t_L driving every input (BUFx8_ASAP7_75t_L
on ``core_clk``) and 5 fF on the pins that the table does not load.

Clock
-----

You drive ``core_clk`` at your grade's clock, 1.41 GHz (709 ps) or 1.6 GHz
(625 ps), into the pin at the south-west corner. The block makes ``cfg_clk``
inside with a clock gate on ``core_clk`` that opens in every second cycle, so
there is no second clock pin. The gate
and the divider flop that enables it are ``core_clk`` sinks of the block's
tree, and ``test_mode`` holds the gate open in scan shift.

The clock report of release 2.0 gives, at SS with the routed parasitics and
the macros counted as sinks:

=========================  ========  ========  ========  ======
Clock                      Earliest  Latest    Skew      Target
=========================  ========  ========  ========  ======
``core_clk``               267.4 ps  286.9 ps  19.5 ps   380 ps
``cfg_clk``                271.1 ps  288.6 ps  17.5 ps   450 ps
both together              267.4 ps  288.6 ps  21.2 ps
=========================  ========  ========  ========  ======

Insertion delay does not depend on the grade, so one report serves both. The
skew target is 60 ps in each clock and across both. The 84 spare flops have
no clock and are not counted. Balance the chip's tree to the block's mean
``core_clk`` insertion, 277.3 ps, and not
to zero. The port budgets count from a register near that mean, so the
timing models already hold the block's tree. Releases 1.3 and 1.4 had a mean
of 268.5 and 268.7 ps, so a chip tree balanced to them must be timed again
against 2.0's.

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
  constraints, since the block allows 780 ps of the 1418 ps or 1250 ps
  period.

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
return the swap state to its power-on state (TB0 active, swap logic idle).

Bring-up
--------

Both tap banks are undefined at power-on and after a scan shift, so you must
load taps before the first slot. After both resets TB0 is active and TB1 is
the shadow.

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

STATUS.SYNCED shows that the input is in step. STATUS.PRIMED is set once the
1008th beat of the stream has been taken, and the next beat releases output
beat 0. Every sample then leaves 126 samples of its own chain after it
arrived. To change taps later, wait for SWAP_PENDING to clear, load the shadow
bank in the same way and request a swap, which is taken at the next slot
start.

Power
-----

The supply pins, VDD and VSS, are on M9 only. Each rail has 18 stripes,
1.6 µm wide at a 12 µm pitch, running north to south from y 2.151 to
135.279 µm. VDD stripes start at x 6.56 µm and VSS stripes at x 3.36 µm.
Below them the block has an M8 mesh and M7, M6 and M5 straps down to the M1
and M2 rails, and every SRAM has straps of its own. Connect the chip's grid to
every M9 stripe along its whole length. M8 is blocked over the whole block,
and signals inside it use M2 to M7.

The block's own static drop is taken at the workload from its M9 pins as
ideal sources, with each grade's assumption for an SRAM macro at full access
added to every macro (3.0 mW at 709 ps and 3.4 mW at 625 ps, the
requirements' 3 mW scaled with the clock). Power at the workload is given at
the typical corner, without and with that addition:

=============================  ======================  ======================
Figure at the workload         1.41 GHz                1.6 GHz
=============================  ======================  ======================
power, typical corner          28.50 mW                32.06 mW
power with the macro addition  70.50 mW (3.0 mW each)  79.66 mW (3.4 mW each)
static drop on VDD             1.50%                   1.71%
static drop on VSS             1.58%                   1.79%
=============================  ======================  ======================

In the compact layout the supply stripes are 17 a rail at the same width
and pitch, across its 130.140 um height, and its grid keeps the standard
layout's straps over fewer rows:

==============================  ==========================  ==========================
Compact layout at the workload  1.41 GHz                    1.6 GHz
==============================  ==========================  ==========================
power, typical corner           27.81 mW                    31.28 mW
power with the macro addition   69.81 mW (3.0 mW each)      78.88 mW (3.4 mW each)
static drop on VDD              2.35%                       2.67%
static drop on VSS              2.30%                       2.61%
==============================  ==========================  ==========================

The limit is 3% per rail, so the drop of the chip's grid down to the pins
must fit in what the chip's supply budget leaves after that. Every SRAM
clock is gated by the macro's own access. Both power figures come from the
same workload at 7 beats in 10 cycles, which is above the radio's load at
1.6 GHz. The SRAM figures rest on the typical-only macro Liberty and are
estimates.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the north edge, with 429 flops each
(6,864 in all), the saturation flags
among them. Within each chain the flops follow their clock leaves, so the
order is that of the routed netlist, not of the RTL. The spare flops are on
no chain. In shift you hold ``test_mode`` and ``scan_en`` high and run
``core_clk`` at 100 MHz at either grade. ``test_mode`` then holds the
``cfg_clk`` gate open, so one clock shifts every chain. The scan ports are
timed with 3.0 ns of input and output delay in that mode. Every other clock
gate takes ``scan_en`` on its test enable, so the SRAM clocks run in the
shift too. Outside scan shift ``scan_out`` is 0. In functional operation tie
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
regions. ``flow/layouts/standard_spares.txt`` gives the mix and the regions, and ``make
check_spares`` lists each group's place. A change in metal reconnects the
pins of these cells and leaves their places. The spare flops and gates have
no clock until one is connected, and the clock gating report lists them
apart. Together they take 86.3 um2 and leak 0.80 uW at TT.

Release 2.0 holds the saturation status in its RTL and uses none of the
spare cells, so all 588 are free.

The compact layout holds 34 groups of the same cells (476 cells), on a grid
with the same distance rules over its own areas, which a trial placement in
its outline gave (``flow/layouts/compact_spares.txt``); ``make check_spares
LAYOUT=compact`` lists them. Releases 3.0 and 3.1 use none of them.

Port timing from the views
--------------------------

The timing models hold the block's delays without on-chip variation. Time
them as any other cell of the chip, with the chip's 5% late and early derate
on their cell delays. Their setup and hold checks already carry the block's
own derate. Use the models of your grade, which are written from the same
layout at the grade's period. The AXI4-Lite arcs are on ``core_clk``, so the
chip times them as two-cycle paths, as described under AXI master on
``core_clk``. ``test_mode`` and ``scan_en`` have no arcs, because both modes
hold them by case analysis, and the resets have setup arcs only. No mode
times the paths from ``test_mode`` and ``scan_en``, since the functional mode
holds both at 0 and the shift mode both at 1, so the block does not bound the
settling time of ``scan_en`` to its scan flops and clock gates. The chip's
test controller must let ``scan_en`` settle before it clocks the block.

The view check runs at each grade. It times the interface from that grade's
models, derated so, with the budgets above, and compares it with flat timing
of the routed block at the same corner and period. An output is compared by
its earliest and latest arrival, and an input by its worst slack. The
figures below are in ps, and a difference is positive where the view reads
better than flat timing.

=========================  ===========================  ===========================
Figure                     1.41 GHz                     1.6 GHz
=========================  ===========================  ===========================
worst setup slack at SS    +110.1 ps (``out_ready``)    +26.1 ps (``out_ready``)
``out_ready`` setup at SS  +110.1 ps                    +26.1 ps
worst hold slack at FF     +23.0 ps (``in_valid``)      +23.0 ps (``in_valid``)
largest view minus flat    +2.9 ps (``out_ready``)      +2.9 ps (``out_ready``)
=========================  ===========================  ===========================

In release 1.4 ``out_ready`` had the least setup of any port, +69.4 ps at SS
at 709 ps. Its 355 ps budget does not shrink with the period, so release 2.0
restructures the logic behind it within its stage (Thirlmere-CCF
specification, section Output port). Its behaviour at the port is
unchanged.

In release 1.1 the models read the hold of three AXI4-Lite inputs up to
12.1 ps worse than flat timing, through a cell with two inputs on one net and
through the input buffer behind an ideal pin edge. Synthesis now maps no such
cell, and the models are written with the port drivers' transitions of flat
timing and each input of a gate timed alone, as flat timing does.

Hand-off views
--------------

``make handoff`` builds the views from the final layout and writes them to
``build/flow/handoff/``. The layout, the abstract, the netlist, the
parasitics and the constraints serve both grades and stand in that folder.
Each grade's timing models and period file stand in a folder of their own,
``1g41/`` for 1.41 GHz and ``1g6/`` for 1.6 GHz. The abstract is written in
both grades' sessions, and the build stops unless the two are equal.

==============================  ================================================
File                            View
==============================  ================================================
``ccf.gds``                     layout, with the macros merged
``ccf.lef``                     abstract: outline, pins, obstructions on M1 to
                                M8, supply pins on M9
``ccf.v``                       routed netlist
``ccf_ss.spef``,                parasitics at the SS and FF extraction corners
``ccf_ff.spef``
``ccf_func.sdc``,               constraints of the two modes, with the period
``ccf_shift.sdc``               from ``CCF_CORE_PERIOD_PS``
``GRADE/ccf_period.sdc``        the grade's period, read ahead of the
                                constraints
``GRADE/ccf_ss.lib``            timing model of ``func`` at SS (0.63 V, 100 C)
``GRADE/ccf_ff.lib``            timing model of ``func`` at FF (0.77 V, 0 C)
``GRADE/ccf_shift_ss.lib``,     timing models of ``shift``, where ``scan_out``
``GRADE/ccf_shift_ff.lib``      has arcs
==============================  ================================================

GRADE is ``1g41`` or ``1g6``. The abstract and the models of ``func`` are
also committed in ``views/``, and every sign-off run checks that they equal
the ones just built:

==========  ==========================  ===================================
Grade       Committed                   Built
==========  ==========================  ===================================
both        ``views/ccf.lef``           ``ccf.lef``
1.41 GHz    ``views/ccf_ss.lib``,       ``1g41/ccf_ss.lib``,
            ``views/ccf_ff.lib``        ``1g41/ccf_ff.lib``
1.6 GHz     ``views/ccf_1g6_ss.lib``,   ``1g6/ccf_ss.lib``,
            ``views/ccf_1g6_ff.lib``    ``1g6/ccf_ff.lib``
==========  ==========================  ===================================

Each model is written in a session with only its corner loaded, from
constraints without driving cells. Build them after ``make final``, or from
a clean checkout with ``make signoff``, which builds every stage first.

Known limits
------------

* The SRAMs have a typical timing view only. Paths through them are timed
  with a 10% derate and are estimates, in the models too, and so are the
  SRAM power and its share of the IR drop.
* The DRC deck runs on windows that sign-off draws, 62 of the die's 308 in
  each run. For release 2.0 it ran on 211 of them, in the release draw and
  19 further seeds, with no violation. In 49 draws sign-off never reached
  87 windows, which lie over the macro rows, so those have no DRC from
  sign-off.
* The mutation run of release 1.0 left mutant 90 (the input hold register's
  index loaded in every cycle), which is proved equivalent, so no test can
  kill it. The mutation runs of release 2.0 caught 30 of 30 and 20 of 20
  mutants at each grade.
* Of the block's worst hold slack at FF,
  +14.6 ps in both modes, 6 ps is its
  reserve for the chip's flat timing, since hold inside a block has read 4 to
  6 ps worse in flat timing than alone. The rest is what a change in metal
  may spend before it needs spare buffers.
