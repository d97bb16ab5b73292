Thirlmere-CCF integration
=========================

The chip carries four instances of ``ccf``, each serving 16 receive chains.
Each is a hard macro, placed and routed flat, with its own clock tree, power
grid and scan chains. This page gives what you need to place one, connect it
and bring it up. The behaviour at the ports is specified in the Thirlmere-CCF
interface, and the structure behind it in the Thirlmere-CCF specification.

Outline and pins
----------------

The block is 219.564 × 137.430 µm (30,175 µm²), fixed from RTL freeze, with
the long side east to west. Every signal pin is on M4 (west and east edges)
or M5 (north and south edges). Positions are pin centres, measured from the
block's lower left corner.

=================================  =====  ======  =====  ======================
Interface                          Pins   Edge    Layer  Range (µm)
=================================  =====  ======  =====  ======================
``core_clk``, ``core_rst_n``,      4      south   M5     x 3.180 to 14.124,
``cfg_rst_n``, ``cfg_phase``                             ``core_clk`` at 3.180
input stream (``in_*``)            73     west    M4     y 67.884 to 84.012
output stream (``out_*``)          71     east    M4     y 50.988 to 68.364
AXI4-Lite (``s_axi_*``)            106    south   M5     x 89.100 to 173.868
``test_mode``, ``scan_en``,        34     north   M5     x 132.396 to 173.868
``scan_in``, ``scan_out``
=================================  =====  ======  =====  ======================

The input stream edge faces the down-converter, which abuts the block, and
the output stream edge faces the beamformer across a channel. The budgets
that the block was closed to are these:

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
corner. The block divides it by two for ``cfg_clk`` inside, so there is no
second clock pin. The divider is one flop (``u_clocks/div_q``), whose clock
pin sits 34.7 ps after the pin at SS. ``cfg_clk`` leaves it through a clock
mux that selects ``core_clk`` in scan shift.

The clock report of the release run gives, at SS with the routed parasitics
and the macros counted as sinks:

=========================  ==========  ==========  =========  ======  ======
Clock                      Sinks       Earliest    Latest     Skew    Target
=========================  ==========  ==========  =========  ======  ======
``core_clk``               6,584       235.2 ps    283.9 ps   48.7    380 ps
``cfg_clk``, through the   284         281.8 ps    284.4 ps   2.6     450 ps
divider
=========================  ==========  ==========  =========  ======  ======

The skew target is 60 ps in each clock. The earliest ``core_clk`` sink is the
clock pin of an output buffer SRAM (``u_output/u_ob1/u_macro``) and the latest
a lane register. Balance the chip's tree to the block's mean ``core_clk``
insertion of 272.0 ps at SS, not to zero. The port budgets count from a
register near that mean, whose clock arrives between 235.8 and 276.2 ps at SS
(152.7 and 177.2 ps at FF), so the timing models already hold the block's
tree.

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

The block's own static drop is 1.56% on VDD and 1.85% on VSS at the
workload, taken from its M9 pins as ideal sources. The limit is 3% per rail,
so the drop of the chip's grid down to the pins must fit in what the chip's
supply budget leaves after that.

Power at the workload is 78.0 mW at the typical corner. The SRAMs take
55.0 mW of it: 3.93 mW for each of the twelve 256x64 macros (input and output
buffers) and 3.92 mW for each of the two 64x256 tap banks. Flops and their
clock tree take 12.7 mW (see the clock gating table of the specification).
The SRAM figures rest on the typical-only macro Liberty and are estimates.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the north edge, with 428 or 429 flops each (6,855 in all). In shift you hold
``test_mode`` and ``scan_en`` high and run ``core_clk`` at 100 MHz.
``test_mode`` then selects ``core_clk`` for the register side too, so one
clock shifts every chain. The scan ports are timed with 3.0 ns of input and
output delay in that mode. Every clock gate takes ``scan_en`` on its test
enable. Outside scan shift ``scan_out`` is 0. In functional operation tie
``test_mode`` and ``scan_en`` low. Note that the chains invert at each flop,
because the scan flop has only an inverted output, so a pattern generator
must read the netlist rather than assume a plain shift register.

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
reads better), from the 1.0.1 run (see the run record of the hand-off
views):

===========================  =====  =======  =======  =====  =======  =======  =====
Group                        Check  SS flat  SS view  port   FF flat  FF view  port
===========================  =====  =======  =======  =====  =======  =======  =====
input stream, inputs         setup  138.96   139.98   +1.0   249.05   249.76   +0.7
input stream, inputs         hold   75.10    74.55    -0.6   26.94    26.39    -0.6
``in_ready``                 setup  214.52   213.59   -0.9   290.19   289.51   -0.7
``in_ready``                 hold   116.26   116.96   +0.7   60.20    60.74    +0.5
``out_ready``                setup  50.08    53.11    +3.0   176.64   178.31   +1.7
``out_ready``                hold   57.42    58.08    +0.7   20.57    20.68    +0.1
output stream, outputs       setup  145.21   144.22   -1.1   238.35   237.60   -0.8
output stream, outputs       hold   111.46   112.36   +1.0   55.81    56.46    +0.7
AXI4-Lite, inputs            setup  185.62   185.31   -4.1   379.45   378.90   -2.7
AXI4-Lite, inputs            hold   41.35    43.49    +5.6   17.43    18.55    +4.0
AXI4-Lite, outputs           setup  415.62   417.77   -1.2   497.71   502.99   -1.0
AXI4-Lite, outputs           hold   109.49   110.50   +1.1   57.12    57.79    +0.7
``cfg_phase``                setup  208.61   207.75   -0.9   263.16   262.46   -0.7
``cfg_phase``                hold   97.47    98.30    +0.8   53.24    53.81    +0.6
test inputs, shift           setup  6712.73  6705.34  -7.4   6828.05  6821.34  -6.7
test inputs, shift           hold   42.27    45.62    +10.6  14.03    16.91    +7.6
test outputs, shift          setup  6486.69  6487.23  +1.6   6738.07  6738.04  -1.1
test outputs, shift          hold   115.30   116.07   +1.4   57.84    58.51    +0.8
===========================  =====  =======  =======  =====  =======  =======  =====

The AXI4-Lite outputs' slack from the views can read up to 13 ps better than
flat timing at the five handshake outputs, while their arrivals agree within
1.2 ps. The difference lies in the budget, not in the block. Flat timing
takes the budget's ``cfg_clk`` reference register with the divider's early
and late spread (16.4 ps at SS, 8.8 ps at FF), and credits it only to paths
launched through the divider. The handshake outputs are also reached from
``cfg_close``, a ``core_clk`` register. Your AXI master on ``core_clk`` does
not see the block's divider, so no margin is needed for this.

Four inputs read hold better from the views than flat, because their first
cell lies 48 to 109 µm from the pin and the model lumps the wire's
capacitance into the pin. Keep this hold margin at them, or time them from the
block's netlist and SPEF:

==================  ====  ==========  ==========
Pin                 Mode  SS margin   FF margin
==================  ====  ==========  ==========
``scan_in[1]``      shift 11 ps       8 ps
``scan_in[0]``      shift 7 ps        6 ps
``s_axi_wdata[20]`` func  6 ps        5 ps
``s_axi_awvalid``   func  6 ps        4 ps
==================  ====  ==========  ==========

Every other pin agrees with flat timing within 5 ps, and the stream pins,
``cfg_phase`` and ``scan_out`` within 3.1 ps.

Hand-off views
--------------

``make handoff`` builds the views from the final layout and writes them to
``build/flow/handoff/``. The abstract and the SS and FF models of ``func``
are also committed in ``views/``, and every sign-off run checks that they
equal the ones just built.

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
* The DRC deck runs on windows that sign-off draws. The release run and five
  more draws of 62 windows each passed; the die has 308.
* One mutant of the testbench's mutation run (mutant 90, in the input hold
  register's index) survives. It is proved equivalent by induction, so no
  test can kill it.
* The RTL simulation answers a tap WRITE, and opens the AXI port after a cfg
  reset, one ``cfg_clk`` cycle earlier than the hardware. The response timing
  of the Thirlmere-CCF interface (section Response timing) is the hardware's.
* The block keeps no hold margin of its own for the chip's flat timing. Its
  worst hold slack is 8.9 ps in scan shift and 13.5 ps at FF in ``func``.
* The four input pins whose hold margin is given above.
