Thirlmere-CCF integration
=========================

The chip carries four instances of ``ccf``, each serving 16 receive chains.
Each is a hard macro, placed and routed flat, with its own clock tree, power
grid and scan chains. This page gives what you need to place one, connect it
and bring it up. The behaviour at the ports is specified in the Thirlmere-CCF
interface, and the structure behind it in the Thirlmere-CCF specification.

Pins
----

=================================================  ======  ====================  =================================
Interface                                          Edge    Neighbour             Budget in ``func``
=================================================  ======  ====================  =================================
input stream (``in_*``)                            west    down-converter,       320 ps input and output delay on
                                                           abutted               ``core_clk``, 4 fF load
output stream (``out_*``)                          east    beamformer, across    355 ps input and output delay on
                                                           a channel             ``core_clk``, 20 fF load
AXI4-Lite (``s_axi_*``)                            south   register master       780 ps on ``cfg_clk``, 8 fF load
``core_clk``, ``core_rst_n``, ``cfg_rst_n``,       south   clock spine, reset    resets asynchronous,
``cfg_phase``                                              logic                 ``cfg_phase`` 355 ps
``test_mode``, ``scan_en``, ``scan_in``,           north   test controller       3.0 ns in ``shift``
``scan_out``
=================================================  ======  ====================  =================================

The clock and reset pins sit at the south-west corner, where the radio unit's
clock spine ends, and the AXI pins lie along the south edge east of them. The
budgets assume a BUFx4_ASAP7_75t_L driving every input (BUFx8_ASAP7_75t_L on
``core_clk``) and 5 fF on the pins that the table does not load. The
Liberty models carry the timing that the block sees at its pins, so you can
time the chip with them instead of these budgets.

Clock
-----

You drive ``core_clk`` at 1.41 GHz (709 ps) into the pin at the south-west
corner. The block divides it by two for ``cfg_clk`` inside, so there is no
second clock pin. The targets for the block's own tree at SS are:

==================================  =========
Figure                              Target
==================================  =========
``core_clk`` insertion              380 ps
``cfg_clk`` insertion, through the  450 ps
divider
skew in each clock                  60 ps
==================================  =========

The measured figures are in the clock report of the run records. Balance the
chip's tree to the block's ``core_clk`` insertion, not to zero.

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

The supply pins, VDD and VSS, are on M9, at a 12 µm pitch for each rail. The
block's grid is an M8 and M9 mesh above M5, M6 and M7 straps and the M1 and
M2 rails, and the SRAMs have straps of their own. Connect the chip's grid to
the M9 pins along the whole block. Signals inside the block use M1 to M7.

The block holds its own static drop within 3% per rail, measured from its M9
pins at the workload's power. The drop of the chip's grid down to those pins
adds to it, so the chip's grid must keep its own share of the supply budget.
The power and IR report in the run records gives the block's power. The SRAM
power in it rests on the typical-only macro Liberty and is an estimate.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the north edge. In shift you hold ``test_mode`` and ``scan_en`` high and run
``core_clk`` at 100 MHz. ``test_mode`` then selects ``core_clk`` for the
register side too, so one clock shifts every chain. The scan ports are timed
with 3.0 ns of input and output delay in that mode. Outside scan shift
``scan_out`` is 0. In functional operation tie ``test_mode`` and ``scan_en``
low. The chain lengths are given in the run records.

Hand-off views
--------------

``make handoff`` builds the views from the routed database and writes them to
``build/handoff/``:

=======================  =====================================================
File                     View
=======================  =====================================================
``ccf.gds``              layout, with the macros merged
``ccf.lef``              abstract: outline, pins, obstructions
``ccf_ss.lib``           timing model at SS, 0.63 V, 100 C
``ccf_ff.lib``           timing model at FF, for hold
``ccf.v``                routed netlist
``ccf.spef``             extracted parasitics
``ccf_func.sdc``,        constraints of the two modes
``ccf_shift.sdc``
=======================  =====================================================

The timing models rest on the typical-only SRAM models with a 10% derate, so
their figures for paths through the macros are estimates. Until the block is
signed off, the views come from the best routed database, and the README
says so.
