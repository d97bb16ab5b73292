Release 1.4
===========

Release 1.4 adds the saturation status (STATUS[5] SATURATED, STATUS[11:8]
SAT_CHAIN, version 2 in ID) as a change in metal on the routed database of
release 1.3. The base is 1.3 rebuilt by make from the frozen RTL and the 1.3
scripts, and the change is the connection table ``eco/saturation.txt``
applied by ``eco/eco.tcl`` with the patches of ``eco/``. Release 1.4 is
built from commit ``f448293``.

Release runs
------------

The repository was cloned into an empty folder beside the locked files,
with an empty build folder, and run with an empty ``HOME``. The clone was
made at ``4001dc1`` and built every stage of the base and the change at 8
threads, with their views. ``f448293`` adds ``runs/signoff.csv`` rows and
drops one planted fault, so after the clone moved to it every stage was up
to date:

::

    make signoff
    signoff run signoff/ccf.toml --release --out build/signoff/base_release
    signoff run signoff/ccf_eco.toml --release --out build/signoff/eco_release

``make signoff`` ran the base's sign-off, its equivalence proof and its
project scripts, then built the change's views and ran the change's
sign-off and project scripts, in 72.7 minutes beside the other release runs. The base's and the change's final DEF, and
the change's netlist, are byte for byte those of the working build on which
``signoff run signoff/ccf_eco.toml --record`` wrote the change's rows of
``runs/signoff.csv`` (SIGNOFF PASS, 31 passed, the record check aside).

::

    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels       (make signoff)
    make equivalence: the final netlist is equivalent to the RTL (10 s)
    project_checks: 0 open items listed in signoff/pending
    17 passed, 0 failed
    SIGNOFF PASS ccf_eco: 32 passed; not applicable: antenna, levels           (make signoff)
    project_checks (change): 0 open items listed in signoff/pending
    15 passed, 0 failed
    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels       (--release)
    SIGNOFF PASS ccf_eco: 32 passed; not applicable: antenna, levels           (--release)

Excerpts of the change's release run:

::

    PASS  frozen       8 of 8 items passed (base_layers, pins, pin_order, outline: 0 changes; M8, M9, V7, V8: 0 changes)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=471
    PASS  equiv        registers: 6878 of 6878 registers' next states proved equal to the synthesised netlist
    PASS  rtl          registers: 6878 of 6878 registers' next states proved equal to the RTL
    pass setup/func/SS: 0.066515 ns (at least 0), spare_32_flop1/QN to spare_15_flop1/D
    pass hold/func/FF: 0.013518 ns (at least 0), u_sequencer/macro_read[0]$_DFF_P_/QN to u_sequencer/addr_pipe[1][0]$_DFF_P_/SI
    pass slew/func/TT: 28.202 ps (at most 60), u_clocks/div_q$_DFF_P_/CLK; 0 of 6864 pins over
    pass drop/VDD: 1.3959 % (at most 3), 9.77 mV at output_buffer_out_data_35 (216.81, 53.19)
    pass drop/VSS: 1.5757 % (at most 3), 11 mV at output_buffer_out_data_2 (216.81, 51.3)
    pass total: 70.01 mW on the run test=workload, mode func, corner TT
    pass all: 100 % (at least 85), 30 of 30 caught;  control: 100 %, 20 of 20 caught
    pass lines: 99.725 %, branches: 98.134 % (coverage)
    PASS  gatesim      24 of 24 items passed
    PASS  rebuilt      3 of 3 items passed (the abstract equals 1.3's; both models)
    PASS  faults       2 of 2 items passed

``make eco_change_paths`` on the change's run splits the worst paths of
every mode and corner between the change's endpoints and the base's (the
full tables of ``make eco_paths`` are in ``runs/r27_worst_paths_tables.rst``):

::

    change_paths: 266 pins of the change, 78 spare cells used
    change_paths: func  SS setup change     66.5 ps  spare_32_flop1/QN -> spare_15_flop1/D
    change_paths: func  SS setup base       67.9 ps  out_ready -> u_output/pop_ptr[1]$_DFFE_PP_/D
    change_paths: func  SS hold  change     47.8 ps  spare_04_flop0/QN -> u_round/ob_wdata[17]$_DFF_P_/SI
    change_paths: func  SS hold  base       35.7 ps  u_lane1/g_group[0].taps[144]$_DFF_P_/QN -> u_lane1/g_group[0].taps[196]$_DFF_P_/SI
    change_paths: func  TT setup change    230.3 ps  spare_04_flop0/QN -> spare_15_flop1/D
    change_paths: func  TT setup base      147.6 ps  out_ready -> u_output/pop_ptr[1]$_DFFE_PP_/D
    change_paths: func  TT hold  change     28.2 ps  spare_04_flop0/QN -> u_round/ob_wdata[17]$_DFF_P_/SI
    change_paths: func  TT hold  base       22.5 ps  u_window/history[4][23]$_DFF_P_/QN -> u_window/history[4][24]$_DFF_P_/SI
    change_paths: func  FF setup change    322.2 ps  spare_04_flop0/QN -> spare_15_flop1/D
    change_paths: func  FF setup base      189.9 ps  out_ready -> u_output/pop_ptr[1]$_DFFE_PP_/D
    change_paths: func  FF hold  change     18.2 ps  spare_04_flop0/QN -> u_round/ob_wdata[17]$_DFF_P_/SI
    change_paths: func  FF hold  base       13.5 ps  u_sequencer/macro_read[0]$_DFF_P_/QN -> u_sequencer/addr_pipe[1][0]$_DFF_P_/SI
    change_paths: shift SS setup change   9357.5 ps  spare_32_flop1/QN -> spare_15_flop1/D
    change_paths: shift SS setup base      378.5 ps  core_rst_n -> u_clocks/u_core_sync/sync_stage1$_DFF_P_/D
    change_paths: shift SS hold  change     47.8 ps  spare_04_flop0/QN -> u_round/ob_wdata[17]$_DFF_P_/SI
    change_paths: shift SS hold  base       35.7 ps  u_lane1/g_group[0].taps[144]$_DFF_P_/QN -> u_lane1/g_group[0].taps[196]$_DFF_P_/SI
    change_paths: shift TT setup change   9521.3 ps  spare_04_flop0/QN -> spare_15_flop1/D
    change_paths: shift TT setup base      459.7 ps  core_rst_n -> u_clocks/u_core_sync/sync_stage1$_DFF_P_/D
    change_paths: shift TT hold  change     28.2 ps  spare_04_flop0/QN -> u_round/ob_wdata[17]$_DFF_P_/SI
    change_paths: shift TT hold  base       22.5 ps  u_window/history[4][23]$_DFF_P_/QN -> u_window/history[4][24]$_DFF_P_/SI
    change_paths: shift FF setup change   9613.2 ps  spare_04_flop0/QN -> spare_15_flop1/D
    change_paths: shift FF setup base      502.7 ps  core_rst_n -> u_clocks/u_core_sync/sync_stage1$_DFF_P_/D
    change_paths: shift FF hold  change     18.2 ps  spare_04_flop0/QN -> u_round/ob_wdata[17]$_DFF_P_/SI
    change_paths: shift FF hold  base       13.5 ps  u_sequencer/macro_read[0]$_DFF_P_/QN -> u_sequencer/addr_pipe[1][0]$_DFF_P_/SI
    change_paths: PASS, hold at FF at least 6.0 ps on the change's paths and 12.8 ps on the base's, setup at SS at least 50.1 ps

Before and after
----------------

=====================================  ===========================  ===========================
Figure                                 1.3                          1.4
=====================================  ===========================  ===========================
setup at SS                            +69.4 ps, ``out_ready`` to   +66.5 ps, lane 1 I flag to
                                       ``pop_ptr[1]``               ``sat_chain[0]``; base
                                                                    +67.9 ps
hold at FF, both modes                 +13.5 ps                     +13.5 ps on the base's
                                                                    paths, +18.2 ps on the
                                                                    change's
``core_clk`` insertion and skew at SS  285.0 and 33.2 ps            301.1 and 49.1 ps
``cfg_clk`` insertion and skew         287.2 and 13.9 ps            287.1 and 13.3 ps
skew across both                       35.3 ps                      49.1 ps
mean ``core_clk`` arrival              268.5 ps                     268.7 ps
clock edge at TT, worst pin            26.6 ps                      28.2 ps
static drop, VDD and VSS               1.40% and 1.58%              1.40% and 1.58%
power at the workload, 3 mW a macro    69.98 mW                     70.01 mW
cells placed, cell area                47,536, 7,385.1 um2          the same
synthesized cells (sign-off)           39,530                       39,628 (patched RTL)
scan chains                            428 or 429                   chains 12 and 13: 433
spare cells                            588 free                     78 used, 510 free
hold buffers                           3,014                        3,014
hand-off models against flat timing    within 2.9 ps                within 1.6 ps
DRC                                    0 in 180 of 308 windows      0 in 103 of 106 touched
                                                                    windows (175 drawn)
=====================================  ===========================  ===========================


The change in metal
-------------------

The RTL patch keeps the flags in ``ccf_round``: one flop a sample lane
(``lane_saturated[3:0]``) on the rounding register's gated clock, the word
flag as ``ob_wr_en`` and any lane flag, and ``saturated`` with
``sat_chain[3:0]`` behind a clock gate of their own. The connection table
builds each lane's test from the base's nets of its rounding logic, next to
its rounding register, and the flag logic at the west end of the band beside
``out_pipe[7]``, the clear and ``core_rst``. The register side takes the new
terms into ``read_word[5]`` and ``read_word[11:8]`` through AO22s that keep
each bit's old value, and ``read_word[8]`` and ``[9]`` carry the new
version.

======================================  =========================================
Figure                                  Change
======================================  =========================================
pins reconnected                        266, of them 256 on spares and 10 on base
                                        cells (5 ``read_word`` D, 5 scan inputs)
new nets                                78
nets touched (a pin gained or lost)     165, of them 30 drawn again whole
nets routed again (frozen check)        471
spare cells used                        78 in 20 of 42 groups: 9 SDFHx1, 1 ICGx1,
                                        10 NAND2x1, 24 NOR2x1, 9 AO22x1, 6 OAI22x1,
                                        2 XOR2x1, 11 INVx2, 6 BUFx4
spare cells left                        510, every group with free cells
cells added, removed, moved, resized    0, 0, 0, 0
scan chains                             chain 12: 428 to 433, chain 13: 429 to
                                        433, the other 14: 428 or 429 as before
======================================  =========================================

The runs of the change
----------------------

Each run below is ``make eco`` on the routed base, then ``signoff run
signoff/ccf_eco.toml --only`` with the checks named, in a folder of its
own.

===  =================================================  ===========  ===========  ===============================
Run  Table                                              Setup SS     Hold FF      Verdict
===  =================================================  ===========  ===========  ===============================
27a  one word flag, flags on three chains, every        +56.9 ps     -20.2 ps     equiv and rtl proved (6,875
     touched net drawn again whole                                                registers); hold fails on a
                                                                                  scan hop into a flag (-38.7 ps
                                                                                  at SS)
27b  flags as one run in chain 13, the gate on the      +62.4 ps     +12.7 ps     a base path into ``win_shift``
     net above leaf 50                                                            under 12.8 ps
27c  nets that only gain pins keep their wires          +56.6 ps     +9.8 ps      ``core_rst``'s first buffer
                                                                                  loaded twice more
27d  ``core_rst`` from ``net311``                       +70.1 ps     +13.5 ps     passes
27e  the fix of T-2: the -32768.5 row and the test of   -122.7 ps    +13.4 ps     the lane 0 Q edge net is late
     bits 31 to 26                                                                (0.69 ns)
27f  a flag flop beside each rounding register          +68.9 ps     +13.5 ps     passes; change paths +15.4 ps
                                                                                  at FF
27g  the gate two levels above leaf 52                  +66.8 ps     +13.5 ps     clock slew 69.6 ps at TT over
                                                                                  60 ps at the flags
27h  the gate through a spare BUFx4                     +66.5 ps     +13.5 ps     passes, clocks too
===  =================================================  ===========  ===========  ===============================

Run 27a read, at SS, the scan hop from ``u_clocks/core_armed`` into the
flag ``spare_14_flop0`` at -38.7 ps: the ICGx1 drove five flops spread over
20 um with a 58 ps edge, 49 ps after the leaf flops. The flags were then put
on one run of one chain, so that only the first hop crosses from another
clock, through a spare XOR with its other input low (R-46).

Run 27b drew the clock leaf 50 and the net above it again whole, and a base
path into ``u_sequencer/win_shift``, a leaf 50 flop, fell from +20.6 to
+12.7 ps at FF. From run 27c on, only nets that lose a pin are drawn again
whole (R-50). Run 27c then lost setup on ``core_rst``'s INVx1 ``net316``,
whose two new loads took its delay to 99 ps at SS, and 27d takes
``core_rst`` from ``net311`` (R-51).

The patched bench then found T-2 (see below). Its fix adds the test of bits
31 to 26 all ones next to each lane, and in run 27e the lane 0 Q edge net
``_09600_``, the end of the rounding logic's longest chain, arrived at
0.69 ns and crossed the die to one word flag at -122.7 ps. Run 27f takes
each lane's result in a spare flop beside its rounding register, on the
register's own gated leaf, and the RTL patch was changed to match
(``lane_saturated``) (R-52).

On run 27f the clock report read 64.8 ps of skew at SS, over the 60 ps
target, with the flags 32 ps after the mean. The gate then moved to the net
above the buffer pair that feeds leaf 52, where the base's own gates hang
(27g), and the clocks check found a 69.6 ps edge at TT on the flags. Run 27h
drives them through the group's BUFx4: skew 49.1 ps, edge 28.2 ps.

The bench patch
---------------

The bench patch (``eco/bench.patch``) changes ``tb/ccf_tb.sv``,
``tb/ccf_bench_pkg.sv``, ``tb/README.rst``, ``tests/regs_tb.sv`` and
``design.json``, and the model patch ``model/ccf.py`` and
``tests/test_model.py``. Sign-off allows twelve bench runs and the locked
bench has twelve, so the six new tests run as parts of four existing runs
through a plusarg ``+also``: after the run's own test has made its checks,
the bench holds both resets, puts every bench variable back to its power-on
value, and runs the added test from the same start-up as alone. The log of
each added part equals, line for line, the log of that test run alone.

==================================================  =============================================  ======
Run                                                 Parts (cycles)                                 Time
==================================================  =============================================  ======
``+test=workload``                                  workload (11,604)                              0.12 s
``+test=saturation +also=sat_chains,sat_first``     saturation, sat_chains, sat_first (8,285,      1.11 s
                                                    29,552, 7,610)
``+test=errors +also=sat_order_error``              errors, sat_order_error (27,266, 8,968)        0.80 s
``+test=axi +also=sat_clear,sat_clear_race``        axi, sat_clear, sat_clear_race (18,350,        0.71 s
                                                    7,490, 18,658)
``+test=core_reset +also=sat_reset``                core_reset, sat_reset (13,304, 9,055)          0.34 s
the other seven runs                                as in 1.3                                      1.83 s
==================================================  =============================================  ======

The twelve runs take 4.9 s together (2.1 s in 1.3). The new tests cover
saturation on every chain in both signs, both lanes, I and Q, and the limits
32767.5 and 32768 (set), 32767.499 and -32768 (not set), -32768.5 and
-32768.25 (round to -32768, not set) and -32768.501 (set) in
``sat_chains``; the first chain in computing order against the stream
order in ``sat_first``; clear and re-arm in ``sat_clear``; a clear raced
cycle by cycle against a saturation and against an order error in
``sat_clear_race``; blocks computed after an order error in
``sat_order_error``; and the resets in ``sat_reset``.

Every removed or changed line of the locked bench was read:

* The STATUS mirror's arrays grow from 5 to 10 entries. Bits 0 to 4 keep
  their rule, bits 7 and 6 and 31 to 12 are still expected 0, and bits 5
  and 11 to 8, expected 0 before, are judged against the prediction.
* The ID expectation is version 2, in ``ccf_tb.sv`` (register mirror and
  start-up read) and in ``tests/regs_tb.sv``.
* A write of CLEAR_ERROR also clears the predicted saturation fields.
* For ``+also``: the print limit of three errors a kind applies to each
  part, ``finish_run`` first ends the last part, the two random constants
  are named with their values unchanged, the watchdog counts cycles from the
  part's start (80,000 for each part, as for a run alone), and the test
  dispatch moved unchanged into a task. A run without ``+also`` prints what
  it printed before.

No check was removed or weakened. One new opening exists, and only
``sat_clear_race`` reaches it: the race showed that the RTL keeps an order
error taken one cycle before the clear's response is first offered, where
the mirror predicted it cleared, so that one sample of the race leaves
ORDER_ERROR unjudged. The open items list it.

The bench failed as it should on every planted fault that was tried, each a
one-line change of the patched RTL, and on 1.3's RTL:

================================  ===========  ===========================================
RTL                               Runs failed  Where
================================  ===========  ===========================================
release 1.3                       12 of 12     ID reads ``0ccf0108``; every new part fails
SAT_CHAIN takes the last chain    8 of 12      ``sat_first`` reads 7 (expected 3),
                                               ``sat_order_error``, and the STATUS mirror
                                               of six other runs
the clear does not win            1 of 12      ``sat_clear_race`` (3 cycles against 2)
every sum below -2^25 flagged     1 of 12      ``sat_chains`` at -32768.5 and -32768.25
================================  ===========  ===========================================

The last row is T-2 of the design review, which the first RTL of the change
held, and the bench found it::

    ERROR cycle 28066: -32768.5 rounds to -32768: STATUS reads 0000023a, expected SATURATED and SAT_CHAIN 000
    ERROR cycle 28798: -32768.25 in Q rounds to -32768: STATUS reads 0000063a, expected SATURATED and SAT_CHAIN 000

The model tests give 57 passed, and ``regs_tb`` passes its 2,665 checks on
the patched RTL.

DRC of the touched windows
--------------------------

``make eco_touched_windows`` compares the wires and vias of every net in the
base's and the change's final DEF, and lists each window of 10 um that a
changed wire or via reaches, or that a touched net's wiring crosses: 106 of
the die's 308 windows, for 458 nets with other wiring. Sign-off draws 62
windows a run, by seed. A probe of 110 seeds on the change's GDS, taken
while the change was laid out, gave the windows of each draw, and ten seeds
cover every touched window that any of them reaches. ``make eco_drc_draws``
ran them, each with its own ``--out`` under ``build/signoff/eco_drc``:

::

    drc_draws: seed 19: pass, 61 windows, 46 of them touched
    drc_draws: seed 88: pass, 62 windows, 45 of them touched
    drc_draws: seed 36: pass, 61 windows, 42 of them touched
    drc_draws: seed 84: pass, 61 windows, 38 of them touched
    drc_draws: seed 10: pass, 62 windows, 44 of them touched
    drc_draws: seed 64: pass, 61 windows, 37 of them touched
    drc_draws: seed 92: pass, 62 windows, 41 of them touched
    drc_draws: seed 16: pass, 62 windows, 39 of them touched
    drc_draws: seed 50: pass, 62 windows, 38 of them touched
    drc_draws: seed 53: pass, 62 windows, 38 of them touched
    drc_draws: 103 of 106 touched windows drawn by 10 seeds, 0 violations (382843 markers in rules that stock blocks break too, not judged)
    drc_draws: touched windows that no draw reached: (2,2) (6,2) (10,11)

The ten draws reached 175 windows, 103 of the 106 touched ones, with no
violation. Windows are given as (column, row) from the lower left corner, 10
um each. The three that no draw reached lie over IB4 (2,2), IB6 (6,2) and
TB0 (10,11), where the change's long nets cross the macro rows, and no probe
of 110 seeds drew them, as 1.3's draws never drew 67 windows over the macro
rows. The release run's own draw (the default seed) found no violation
either. The summary line above was written again from the draws' reports
after the script was made to count violations apart from the markers of the
stock rules, which it had first added together.

What was not run
----------------

* DRC of three touched windows, over IB4, IB6 and TB0, which no draw
  reached (see above), and of the untouched windows beyond the draws. Those
  hold the base's shapes, whose DRC coverage is 1.3's.
* The floorplan, exception and hold gap scripts ran on the base only. The
  change moves no cell and keeps the base's constraints and stage
  databases, which the frozen check holds.
* The 1.0 proof of the held last beat, the equivalence of the RTL with the
  1.0 freeze and the divided clock case of the views ran on the base only,
  since the change's RTL differs on purpose.
* ``make eco_xstart`` runs the twelve runs and the six new tests alone from
  an all-unknown start, not the runs with their added parts.
* No TT timing model is written, and no SRAM view but the typical one
  exists, so paths through the macros and their power are estimates.
