South strip and the AXI4-Lite pins beside the clock
===================================================

Release 1.1 kept the AXI4-Lite pins at x 138 to 168 um, 135 to 165 um from
``core_clk``, because IB4 to IB7 stood flush with the south core edge and
left no row within 45 um of a pin west of TB1. Release 1.2 raises IB4 to IB7
on a strip of four rows, puts the resets, ``cfg_phase`` and the AXI4-Lite
pins in one run east of the clock pin, and fixes a port cell at every pin
before global placement. This record compares the placement and global
routing of both floorplans. Neither was routed in detail or signed off.

Runs
----

Both runs took the same synthesized netlist (the cell functions with two
inputs on one net barred) and ran ``make place FLOW_THREADS=4``, ``make
timing``, ``make cts`` and the flow's global routing stage, which repairs
design and timing and routes again.

===  =======================================  ==========================
Run  Floorplan                                Source
===  =======================================  ==========================
24a  1.1: IB4 to IB7 flush, AXI4-Lite east    commit ``1289b12``
24b  1.2: strip of four rows, pins beside     commit ``8fb0b26``
     the clock, port cells
===  =======================================  ==========================

Changes
-------

The strip holds ``CCF_PORT_ROWS`` rows below the 2 um row halo of IB4 to
IB7. Three rows were asked for first, and the row cutting removed all of
them: it keeps no stack of fewer than four rows between a halo and the core
edge. The macro placement snaps a macro to the 0.048 um M4 tracks, and
snapped the first lift of 3.24 um up to 3.264 um, which pushed the halo over
one more band row. The lift is now rounded down to the tracks (3.216 um), so
that the band loses exactly the 12 rows of the strip.

The strip's hard blockage was first made with the macros and cut every
strip row away, so it is now made after the tap cells. The detailed
placement check then refused the 121 fixed cells under it, so the port cell
hook replaces it with one blockage per gap between the fixed cells of each
strip row (110 pieces) and one over the halo.

The port cells are made in the hook before the timing-driven global
placement, which is the first point at which the stream pins, placed from
the first placement, stand where they stay. The flow's own port buffering
runs after it and skips the port nets, which are do-not-touch. Each cell is
sized from the pins it drives and the wire to their centroid, at most
60 um of it, at 2.5 fF per unit of drive. The first placement ignores the
pins and left 35 cells in the strip, and put the loads of ``s_axi_awvalid``
5 um from its pin where the final placement put them 47 um away, so the
distance is never taken below that to the nearest row outside the strip.

=============================================  ============  ===========================
Port cells                                     Cell          Load (fF) over distance (um)
=============================================  ============  ===========================
AXI4-Lite outputs                              BUFx4         8.4 over 2.1
``cfg_phase``                                  BUFx3         5.4 over 2.1
AXI4-Lite inputs, most                         BUFx4         8.9 to 9.9 over 49.5 to 55.4
``s_axi_arvalid``, ``bready``, ``rready``,     BUFx6f        10.7 to 11.2 over 71 to 103
one ``wstrb`` bit
``core_rst_n``, ``cfg_rst_n``                  BUFx4         9.1 to 9.2 over 51
input stream, ``out_ready``                    BUFx2         0.9 to 2.2 over 2.3 to 6.1
``scan_in``                                    BUFx2 to x6f  1.7 to 10.8 over 7 to 185
``test_mode``                                  BUFx6f        11.2 over 215
``scan_en``                                    BUFx24        7,241 over 89
=============================================  ============  ===========================

Of 187 port cells, 96 stand in the strip with 8 tie cells of constant outputs
beside their buffers and 17 tap and end cap cells. The 13 inputs that the
register map leaves unread have no cell.

Results
-------

The band figures count the rows between the south and the north input
buffers, from the west core edge to the east edge of IB3 and IB7, and the
standard cells placed on them, tap cells excluded. The buffer read paths run
from the read data of each input buffer to ``history[0]`` and
``history[1]`` of the window, timed on the placed database at SS with
placement parasitics and ideal clocks, as ``make timing`` does.

============================================  ===================  ===================
Figure                                        24a (1.1)            24b (1.2)
============================================  ===================  ===================
IB4 to IB7 above the core edge                0                    3.216 um
rows of the middle band over the buffers      166                  154
row area of that band                         3,895.8 um2          3,614.1 um2
placed cell density in it                     57.2%                58.0%
AXI4-Lite pins from ``core_clk``              134.5 to 164.7 um    2.5 to 68.0 um
farthest first cell of an input               46.45 um             3.02 um
buffer reads, worst slack of IB0 to IB3       +183.1 ps            +181.1 ps
buffer reads, worst slack of IB4 to IB7       +183.6 ps            +179.2 ps
placed worst setup slack                      +35.5 ps             +44.9 ps
placed worst hold slack                       +9.3 ps              +8.6 ps
AXI4-Lite inputs, placed setup and hold       +247.8, +31.5 ps     +222.8, +56.0 ps
AXI4-Lite outputs, placed setup and hold      +328.9, +101.3 ps    +335.7, +138.2 ps
``out_ready`` to ``pop_ptr[1]``, placed       +60.5 ps             +60.2 ps
overflow of the first global route            7 tracks             2 tracks
overflow after design repair                  9 tracks             2 tracks
hold buffers of the timing repair             498                  589
overflow after timing repair                  12 tracks            4 tracks
overflow at the end of global routing         10 tracks            1 track
============================================  ===================  ===================

The farthest first cell of 24a is that of ``core_rst_n`` and of 24b that of
``in_data[56]``.

In 24a nine of the ten final overflowing tracks lie at x 99.2 to 99.8 um,
y 54 to 84 um, between the tap banks, and one at (45.0, 59.3) in the band
over the input buffers. In 24b the one track lies at (55.9, 84.9), in the
band over IB2, and none between the tap banks. The 1.1 record counted 4
tracks after timing repair on its own netlist, so the 10 of 24a come from
the new synthesis as much as from the floorplan.

::

    24a  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
    24b  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    24b  check_floorplan: PASS AXI4-Lite group: 106 pins from x 5.68 to 71.20 um, nearest 2.50 um and
         farthest 68.02 um from core_clk (at most 15 and 70 um), no other port between
    24b  check_floorplan: PASS strip contents: strip 2.16 2.16 99.09 5.38 um holds 96 port cells,
         8 tie cells behind them and 17 physical-only cells

The buffer reads lose 2 to 4 ps in 24b, on both sets alike: the worst path
of IB4 runs an AO22x1 and an OR4x2 into ``history[1][21]`` with 421.4 ps of
arrival. No read select of the south set was placed under the macros, since
the strip holds only port cells, also after the tree and global routing.

The reset synchronizers and the ``cfg_phase`` register now stand at the
west end of the band, at (4.5 to 5.1, 49.7 to 51.0) um, about 130 um from the
last trunk tap, where 24a had them at x 138 um beside the old pins. The tree
reaches them at 289.6 to 289.8 ps against a mean ``core_clk`` register
arrival of 287.3 ps (273.8 to 298.1 ps), estimated after the tree stage.

Open items
----------

- Neither floorplan was routed in detail here. The routed timing, the
  router's DRC count and the clock report of the 1.2 floorplan are in the
  run record "Release 1.2".
- The scan check of the floorplan check followed a chain at most six cells
  past its last flop, and repair puts more there: it reported chain 2 of 24a
  at placement and chain 5 of 24b after the tree as not reaching
  ``scan_out``, while both reach it through buffers and inverters. The check
  now follows every buffer and inverter to the end.
- The stream outputs, ``in_ready`` and the scan outputs keep the flow's port
  buffers, which the floorplan check reports without a target (a scan
  output's driver stands up to 195 um from its pin).
