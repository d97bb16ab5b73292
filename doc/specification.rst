Thirlmere-CCF specification
===========================

Thirlmere-CCF is the calibration correction filter of one quarter of the
receive path. It takes the beats of 16 receive chains from the down-converter,
filters every chain with a complex FIR whose taps are chosen by chain and
receiver gain state, and passes the corrected beats to the beamformer in the
order in which they arrived. It is built in ASAP7 and placed and routed flat
as one level, ``ccf``, whose top module has the same name. One layout is
signed off at two grades, 1.41 GHz (``core_clk`` 709 ps) and 1.6 GHz
(625 ps), as section Grades gives. It was planned at about 80,000 cells with
14 SRAM macros. Release 1.3 measures 39,530 cells after synthesis and 47,536
placed cells in its final layout, hold buffers and spare cells included (run
record "Release 1.3"). Release 2.0 lays the block out again in the outline of
1.3, so every mask is new, and holds the saturation status in the RTL
(section Saturation status). It measures
40,054 cells after synthesis and 48,385 placed cells.

What you see at the ports and in the registers is given in the Thirlmere-CCF
interface. This page gives the structure behind it, the floorplan and the
clocking, and the budgets that sign-off holds the block to.

The RTL of release 1.1 is frozen at commit ``0812c77``. It changed the RTL
of the 1.0 freeze (``bec4ac4``) for reasons that the project's reports gave:
1,001 flops kept a load enable in front of the flop and none of the 14 SRAM
clock pins was gated (the clock gating report), and the RTL simulation took
``core_clk`` values into the register side one ``cfg_clk`` edge earlier than
the layout (the AXI response cycle run). From the freeze on an RTL change
needs a reason from a sign-off report, a review finding or a failing test,
which its commit and run record give. Release 2.0 changes the RTL for the
saturation status and for the output port at 625 ps (sections Saturation
status and Output port), and adds no register stage.

TAPS, the number of complex taps per chain, is a parameter from 3 to 8. It is
set at the first synthesis to bring the block nearest 80,000 cells, and the RTL
default is 8. Throughput and latency do not depend on it.

Data flow
---------

A beat holds two consecutive complex samples of one chain. Sixteen chains at
122.88 Msps need 983 Mbeat/s, which is 69.7% of the cycles of ``core_clk``. The
chains arrive in a fixed order, chain 0 first, one beat each. Sixteen beats
form a row, and 32 rows form a round of 512 beats, which holds one block of 64
samples (32 beats) for every chain. A slot starts at row 0 of a round.

The beat passes the input port registers and is written into one of eight
input buffers (IB0 to IB7). When a round is complete, the block sequencer reads
it back one chain at a time, 36 words a block, into the sample window. Two
lanes compute an even and an odd output sample every cycle from the window and
the chain's tap set, and the rounded results are written into one of four
output buffers (OB0 to OB3). The read-out takes them from there in input
order, one for every beat that the input takes, and offers them on the output
stream. The datapath runs west to east across the die.

From the input buffer read address to the output buffer write nothing stalls.
``in_ready`` is the only back-pressure, and it falls only for the cases that
the interface lists (core reset, a stalled output, a buffer guard, an order
error).

Resynchronization
^^^^^^^^^^^^^^^^^

The input keeps a row and chain counter and checks every beat against it. After
a core reset, and after an order error, the input is out of step. It takes and
discards every beat until a chain 0 beat with ``in_slot_start`` arrives, which
becomes row 0 of round 0. The history of round 0 reads as zero, and the
output is primed again by 1008 beats. Inside the block the round counter (two
bits) runs on from the discarded round instead of restarting, so that the new
stream never writes into the buffer set that is still being read. Only the
buffer sets move, so nothing of this shows at the ports.
A slot start off row 0, or a beat of the wrong chain, is an order error, so a
single lost beat is caught at the next beat.

At an order error the sequencer drops only the round being written. It still
computes every round whose last beat was taken before the error, because the
beats that the output already owes can depend on them. The beats already due
are delivered first, and ``in_ready`` stays low until they have left, because
the new stream would otherwise write over them in the output buffers. Only a
core reset drops every block.

Input buffers
-------------

Round r of chain c goes into IB(m) with m = 4·(r mod 2) + (c mod 4), at
word address {c[3:2], r[1], row[4:0]}. The eight buffers form two sets of four
by round parity. While the sequencer reads round r from one set, round r+1 is
written into the other, so main reads and writes never meet on one macro.

Each block also reads the last four words (rows 28 to 31) of the chain's
previous block as history. These reads fall in the set that is being written.
Four consecutive beats go to four different buffers, and every beat takes at
least one cycle, so at most one write meets the four history reads of a block.
The write hold register resolves it:

* The read always wins. A write that meets the history reads of its buffer
  waits in the hold register until those four reads have ended, which is at
  most four cycles.
* The next write to the same buffer comes at least four beats later and can
  meet the held write as it leaves. The held write goes first, and the new one
  waits in the hold register for at most one cycle.

No other write ever waits, and the hold register never makes ``in_ready``
fall. After a resynchronization, though, the new stream's first beat can reach
a buffer in which a write of the discarded round still waits. The new write
then takes its place, and the discarded write is dropped. The sequencer asserts both bounds. The input may not start round r+2
before the sequencer has finished reading round r. The first output guard
below implies this, so it needs no guard of its own.

Output buffers
--------------

Round r of chain c is written into OB(2·(r mod 2) + c[3]) at word address
{c[2:0], row[4:0]}. The datapath writes round r into one pair while the
read-out drains round r−1 from the other. The read-out reads in input order
(round, row, chain), so within a row it alternates between the two buffers of
the pair.

Output beat k is offered once input beat k + N has been taken, with N = 1008.
Two guards keep the pairs apart:

First guard
  The read-out never reads round r before its last block has been written.
  The last beat of round r is input beat 512r + 511. From the moment it is
  taken, the round needs 588 cycles before the release beat of its first
  output beat can be taken without delaying that beat: one cycle to write
  the beat, one each for the input's round report, the sequencer's written
  flag and its block start, 576 cycles of reads, 8 pipeline edges to the
  last output buffer write and one for the read-out's round-complete flag,
  less the one stage by which the release beat reaches the read-out. The
  read-out starts round r at input beat 512r + 1008, which is 497 beats
  later. At an input share p those beats take 497/p cycles, so the guard
  holds for p up to 497/588, that is 84.5% of cycles. Above that,
  ``in_ready`` holds the input back.

Second guard
  The read-out has finished round r−1 before the writes of round r+1 begin.
  Its last read of round r−1 follows input beat 512r − 1 + 1008 = 512r + 1007.
  The first write of round r+1 reaches its buffer 17 cycles after input beat
  512r + 1023 (chain 15, row 31 of round r+1) is taken: one cycle to write the
  beat, one each for the input's round report, the sequencer's written flag
  and its block start, five cycles of reads (four of history and the block's
  first row) and 8 pipeline edges to the write. With ``out_ready`` high the
  last read of round r−1 reaches its buffer 3 cycles after its release beat
  is taken, so the margin is 16 beats plus 14 cycles at every rate. The
  read-out lags when ``out_ready`` is low, so ``in_ready`` falls while beats
  are due and undelivered, and fewer than 16 beats are ever waiting.

At 84.5% a round of input takes 606 cycles against the sequencer's 576, so
complete rounds never queue at the sequencer, and at 69.7% the sequencer is
idle for about 155 cycles of every round (731 cycles of input at 7 beats in
10 cycles).

Choice of N
^^^^^^^^^^^

N must be a multiple of 16, so that every chain's output follows its own
input by a whole number of that chain's beats. A smaller N lowers the first
guard's limit, and a larger one reduces the second guard's margin.

An earlier version of the plan used N = 992 (31 rows), which fails on two counts. Once a round
waits for its last beat (DR-1 in the Thirlmere-CCF design review), 992 leaves
only 481 beats against 588 cycles, and the first guard then holds only to 82%.
And since 992 is not a multiple of 7, the latency at 7 beats in 10 cycles is
992·10/7 = 1417.1 cycles, so it takes two values (DR-2).

N = 1008 is 63 rows and a multiple of both 7 and 16. Every sample leaves
exactly 126 samples of its own chain after it arrived. In cycles, the latency
is the time the input takes to deliver 1008 beats plus the fixed delay of the
read-out. It is exactly constant for any cadence whose period in beats divides
1008 (1440 cycles plus that delay at 7 beats in 10 cycles, 1449 plus that delay
at 16 in 23). At the down-converter's exact cadence of 4096 beats in 5875
cycles, 1008 beats take 1445.8 cycles, so the latency varies by one cycle. The
next multiple of 112, 1120, would leave the second guard 96 beats short, and
the one before, 896, would hold the first guard only to 65%.

Output port
^^^^^^^^^^^

The read-out pushes every word that it reads into a skid buffer of four
entries (``push_ptr``), and the port registers take words from its head
(``pop_ptr``). The port registers stand behind their own clock gate,
``u_out_gate``, which opens whenever the skid buffer holds a word
(``push_ptr != pop_ptr``). At the registers, ``out_open``
(``~out_valid | out_ready``) selects the new word, and otherwise the registers
keep the word that they hold. The next pop pointer is formed for both values
of ``out_ready`` ahead of it, so ``out_ready`` only selects between the two.

``out_ready`` is kept off the gate's enable, because it arrives late in the
cycle and the gate is clocked well ahead of the port registers. Up to
release 1.4 the enable was ``out_load``, which holds ``out_ready``, and at
625 ps that path read +11.2 ps at SS, because the gate is clocked about
105 ps ahead of the mean arrival and takes 48 ps of setup. The change stays
within the stage. No register is added or moved, and the port behaviour and
its cycles are those of release 1.4. The gate now also opens while a word
waits at a stalled port, which costs clock power only during the stall.

Block sequencer
---------------

The sequencer starts round r once the last beat of the round (chain 15, row
31) has been written into its input buffer, a held write included. It then runs
the 16 blocks of the round back to back, chain 0 first, 36 cycles each, so a
round takes 576 cycles. Starting earlier would put main reads on a buffer that
row 31 is still writing (DR-1).

Block (c, r) reads in cycles k = 0 to 35:

=========  ======================  ===============================  ===========
Cycle k    Buffer                  Address                          Use
=========  ======================  ===============================  ===========
0 to 3     IB(4·((r+1) mod 2)      {c[3:2], (r−1)[1], 28 + k}       history
           + c mod 4)
4 to 35    IB(4·(r mod 2)          {c[3:2], r[1], k − 4}            main
           + c mod 4)
=========  ======================  ===============================  ===========

In round 0 after resynchronization the history words are replaced by zero
(``win_zero``). The word bit is set for all 36 reads and the output bit for the
32 main reads.

The tap word of a block is read once, during the block before it, from the
bank that the block is tagged with, at address {chain, gain}. The read waits
until the current block has loaded its own taps, so that the next-tap register
is free. Block 0 of round r+1 is read during block 15 of round r only if the
chain 0 row 0 beat of round r+1 has already been taken, and otherwise as soon
as it is. Its gain and bank are not known before that beat (R-13). Round r+1
cannot start until 511 beats after that beat, so the wait never delays a block.
At an order error a tap word of the dropped round's block 0 is discarded,
also one that returns in the cycle of the resynchronization, and block 0 is
read again for the new stream.

Gain and bank tag
^^^^^^^^^^^^^^^^^

A block takes the gain state of its row 0 beat, and it is tagged with the bank
that is active at that beat, after any swap that the beat itself takes. The
sequencer keeps gain and tag for each chain and round parity (16 × 2 entries).
Chain c's row 0 beat of round r+1 arrives about c beats into the round, while
round r is being processed, and chain c's tap read for round r comes about
36·(c−1) cycles into that processing. One entry per chain would give chains 2
to 15 the next round's gain (DR-9). Round r+2 cannot arrive before round r has
been read, so two entries are enough.

Tap banks and swap
------------------

The two tap banks TB0 and TB1 are 64 words of 256 bits. The word at
{chain[3:0], gain[1:0]} holds taps 0 to 7, tap t with I in bits 24t+11..24t
and Q in bits 24t+23..24t+12. Bits 255..192 are written as zero, and only taps
below TAPS are used. One bank is active and read by the sequencer, and the
other is the shadow. The macro has no write mask, so the register side collects
a whole word in the eight staging registers and writes it with one command.

The swap logic has three states, and STATUS.SWAP_PENDING is set in the two
that are not idle:

==========  ==============================  ====================================
State       Entered                         Left
==========  ==============================  ====================================
idle        reset of both domains, or the   a SWAP write (to requested)
            end of draining
requested   a SWAP write while idle         the next chain 0 slot start beat
                                            taken in step, which flips the bank
                                            select (to draining)
draining    the swap is taken               the first tap read from the new
                                            bank, after an order error the start
                                            of the last block of the rounds
                                            before the one being written (at
                                            once if none is left), or a core
                                            reset (to idle)
==========  ==============================  ====================================

A core reset drops every block, so a taken swap completes at once (R-14). An
order error drops only the round being written. A block of the rounds before
it starts only once its taps have been read, so the start of the last of them
frees the old bank. A requested swap has not been taken yet and stays
requested. The bank select and the requested state are reset only by a reset
of both domains (``both_rst``), so a reset of one domain never changes the
live taps (DR-6). In normal operation draining lasts until the tap read of
block 0 of the slot's first round, 552 or 553 cycles after the slot start
beat at 7 beats in 10 cycles.

While SWAP_PENDING is set, tap commands are refused with SLVERR, because the
old blocks still read the shadow macro (DR-10).

Arithmetic
----------

Samples are Q1.15 and taps Q2.10. Each real product is an exact Q3.25 value of
28 bits, and the complex sum of up to eight products fits 32 bits, Q7.25.
Nothing is truncated before the one rounding step. The real and imaginary
parts of lane output y[n] are

* Re = Σ (h_I[t]·x_I[n−t] − h_Q[t]·x_Q[n−t])
* Im = Σ (h_I[t]·x_Q[n−t] + h_Q[t]·x_I[n−t])

with t from 0 to TAPS−1.

The taps are recoded to Booth radix-4 when the next-tap register is loaded,
after the tap bank read. A 12-bit tap gives six digits, each held as
{negate, one, two}. The active tap register in each lane holds the digits, so
partial product selection needs no recoding on the datapath. The subtracted
product takes its tap's digits negated, which is exact for every tap value,
−2048 included. Each digit selects a 17-bit multiple of a sample, so an output
component has 12·TAPS partial products. All of them go into one carry-save
tree, followed by one carry-propagate adder, for each of the four output
components (I and Q of both lanes).

The 32-bit sum s is rounded once at bit 10, to nearest with ties to even,
and saturated to 16 bits:

* y = (s + 0x1FF + s[10]) >> 10, shifted arithmetically
* y is limited to the range −32768 to 32767

The reference model in ``model/`` computes the same result, and the testbench
compares every output beat with it bit for bit.

Pipeline
--------

The datapath is a free-running pipeline of fixed depth. Each cycle it takes
one word, shifts it into the window and computes two outputs. The depth is
8 edges, of the 10 that the architecture allows, and it does not depend on
TAPS. The two edges left over are for wire stages that placement may show.

======  =======================================================  ===============
Edge    Register                                                 Unit
======  =======================================================  ===============
0       input buffer read enable and address                     ccf_sequencer
        (``ib_rd_en``, ``ib_rd_addr``)
1       input buffer captures the address, data after 218 ps     IB macro
        plus a 10% derate (estimate)
2       window register, newest word from the selected buffer    ccf_window
        (8:1 select by ``win_sel``)
3 to 5  partial product selection and carry-save compression     ccf_lane
6       carry-propagate sum, 32-bit I and Q                      ccf_lane
7       round and saturate, which is the output buffer write     ccf_round
        data register
8       output buffer captures the write                         OB macro
======  =======================================================  ===============

Two control bits travel beside the data. The word bit enables the window
shift and every stage's clock gate. The output bit qualifies the output buffer
write at edge 7. Both are needed because the history reads must enter the
window without producing output (DR-3). The sequencer launches the word bit
aligned to edge 1 (``win_shift``) and delays its own write control to edge 7
(``ob_wr_en``, ``ob_wr_macro``, ``ob_wr_addr``).

The window holds five words. With w0 the newest word and s0 the earlier sample
of a word, lane 0 takes x[n] to x[n−7] from w0.s0, w1.s1, w1.s0, w2.s1, ...,
w4.s1, and lane 1 from w0.s1, w0.s0, w1.s1, ..., w3.s0.

The active tap register is replicated for each lane and product group and is
loaded in the first history cycle of a block (``tap_load``). No output uses
the window in those four cycles, so the load needs only its own registered,
replicated enable, which keeps the sequencer's logic out of the fan-out to
every multiplier.

Clocks
------

=============  ===============================================  ==========  ===============
Clock          Source                                           Period      Sinks
=============  ===============================================  ==========  ===============
``core_clk``   port at the south-west corner                    709 ps or   all but
                                                                625 ps      ``ccf_regs``
``cfg_clk``    clock gate on ``core_clk``                       1418 ps or  ``ccf_regs``
               (``u_clocks/u_cfg_gate``), open in every         1250 ps
               second cycle
=============  ===============================================  ==========  ===============

The period depends on the grade (section Grades).

The divider flop (``div_q``) toggles on every ``core_clk`` edge and is held at
0 only while both resets are asserted (see Resets). It no longer drives a
clock. Its enable, ``cfg_edge`` (``~div_q & ~divider_hold``), opens the
``cfg_clk`` gate for the ``core_clk`` edge on which the divider rises, so
``cfg_clk`` rises on the same edges as in release 1.0 and is high for half a
``core_clk`` period (edges 1, 2 and 5 of ``core_clk``). The register side uses
only the rising edge. The gate takes ``test_mode`` on its test enable, so in
``shift`` it passes every ``core_clk`` edge. The paths between the two clocks
are synchronous and timed, with no synchronizers. Both clocks come from one
tree, so a crossing has one ``core_clk`` period for setup and is checked for
hold at the same edge.

``cfg_phase`` is a ``core_clk`` register at the port. It is high in the
``core_clk`` cycle that ends on a ``cfg_clk`` rising edge, so a master outside
can align to ``cfg_clk``, and it stays low while ``cfg_clk`` is stopped.

Grades
^^^^^^

The layout is signed off at two grades, and the parts are sorted at test,
so every die is the same. The grades differ only in the period of
``core_clk``, and ``cfg_clk`` is ``core_clk`` divided by two at both.

==============================  ====================  ===============================
Item                            1.41 GHz              1.6 GHz
==============================  ====================  ===============================
``core_clk``                    709 ps                625 ps
``cfg_clk``                     1418 ps               1250 ps
input stream                    320 ps                320 ps
output stream, other            355 ps                355 ps
functional ports
AXI4-Lite                       780 ps                780 ps
uncertainty                     21 ps setup,          21 ps setup,
                                8 ps hold             8 ps hold
scan shift                      100 MHz               100 MHz
macro power for the drop        3.0 mW                3.4 mW
sign-off configuration          ``signoff/ccf.toml``  ``signoff/ccf_1g6.toml``
limits                          the requirements      ``signoff/ccf_1g6.limits.toml``
==============================  ====================  ===============================

The port budgets stay in picoseconds, because the neighbours' clock-to-output
and the wires between the blocks do not shrink with the period. At 625 ps the
block therefore keeps 305 ps behind an input, 270 ps ahead of an output and
470 ps on AXI4-Lite, against 389, 354 and 638 ps at 709 ps. The macro power
for the drop is derived under Power grid.

``constraints/ccf_func.sdc`` and ``constraints/ccf_shift.sdc`` read the
``core_clk`` period in ps from the environment variable
``CCF_CORE_PERIOD_PS``, and stop with an error when it is not set, so that no
run falls back to a grade by default. In ``shift`` it only bounds the reset
wires. Sign-off sets it from the mode of each configuration. The make files
build the layout at 625 ps, the tighter grade, and ``GRADE=1g41`` or
``GRADE=1g6`` (the default) selects the period of the project scripts.

Clock gating
^^^^^^^^^^^^

Every register group that holds its value for some cycles is clocked through
a clock gate (``ccf_clock_gate``) in its own unit. A group is the set of flops
that share one load condition. Reset is synchronous, so a gate's enable is the
group's load condition ORed with every reset and clear that the group takes
(``core_rst``, ``cfg_rst``, ``both_rst`` and the unit's own clears, such as
``resync`` in ``u_output``). A gate whose enable left a reset out would keep
the group's old value through the reset. Inside a gated group the flops load
on every edge that the gate passes.

The datapath follows the word bit. The window shifts on ``win_shift``, and in
each lane and product group the registers of edges 3 to 6 have one gate for
each edge, enabled by the word bit as it moves down the pipeline
(``word_valid``, then ``stage_valid``). The active tap registers load through
a gate on ``load_armed``, the next-tap register on ``read_ready`` and the
output buffer write data on ``round_enable``. At the ports the input register
is clocked only by a taken beat (``port_take``), and the output register
whenever the skid buffer holds a word (section Output port). The register
side's gates stand behind the ``cfg_clk`` gate, one for each staging entry and
byte lane, one for the write request, the read request, the read data and
TAP_ADDR.

Each SRAM's clock pin has a gate of its own inside the SRAM wrapper, enabled
by the macro's ``ce``. The gate opens for the cycle in which ``ce`` is high
at the macro, so the macro sees the same accesses as with a free clock, and
the models hold ``rd_out`` while the clock is stopped as they do with ``ce``
low. The macro's Liberty charges every clock edge whether ``ce`` is high or
not, so the gate saves most of the SRAM power.

Every gate but the ``cfg_clk`` gate takes ``scan_en`` on its test enable, so
every flop and macro is clocked in ``shift``. The ``cfg_clk`` gate takes
``test_mode``.

Threshold
"""""""""

A group smaller than 4 flops keeps its enable as a select in front of the
flop. In the power run of release 1.0 at the workload (typical corner) a
flop with an enable on the free clock drew 2.28 µW, its own 1.49 µW and
0.80 µW of clock tree, and a clock gate drew 1.76 µW on average, about
2.6 µW with a sink's share of the tree. Many enables follow the input beat,
which is high in up to 7 of 10 cycles, and then a gate saves about
2.28 × 0.3 = 0.68 µW for each flop behind it. A group therefore needs
2.6 / 0.68 ≈ 3.8, or 4 flops, before its gate draws less than it saves. The
gain and tag store is made of entries of 3 flops, each with its own write,
so the whole store takes one gate on ``row0_valid`` and every entry keeps its
own select.

The figures below come from ``make gating_report`` on the layout of
release 1.1. The report follows the clock pin of every flop and macro through
the clock tree to a clock gate or to the clock root, and counts each flop in
its own unit. A flop behind the ``cfg_clk`` gate alone counts as ungated on
``cfg_clk``. The report fails on a clock pin that it cannot trace, on a gate
that drives nothing, on a gate whose test enable is not ``scan_en`` (or
``test_mode`` for the ``cfg_clk`` gate), on an SRAM clock pin without a gate,
and on an ungated register with an enable and 4 or more flops.

===============  =====  =======  =====  ============
Unit             Gated  Ungated  Gates  SRAM pins
===============  =====  =======  =====  ============
(top)            71     2        1
``u_clocks``     0      24       1
``u_regs``       271    13       28
``u_input``      166    23       12     8 of 8
``u_sequencer``  119    162      4
``u_taps``       492    19       6      2 of 2
``u_window``     288    1        1
``u_lane0``      2350   8        10
``u_lane1``      2350   8        10
``u_round``      64     0        1
``u_output``     364    60       12     4 of 4
total            6535   320      86     14 of 14
===============  =====  =======  =====  ============

The ``u_clocks`` gate is the ``cfg_clk`` gate. The flops left on the free
clock either load in every cycle or belong to a group under the threshold:

===============  =========================================  =========================================
Unit             Loads in every cycle                       Under the threshold (flops)
===============  =========================================  =========================================
(top)            ``beat_valid``, ``in_ready``
``u_clocks``     the divider, ``divider_hold``, the reset   ``cfg_close`` (1)
                 synchronizers and the reset sequencing
``u_regs``       ``clear_error``                            ``state`` (3), ``clear_after_swap``,
                                                            ``read_ready``, ``read_reply``,
                                                            ``swap_req``, ``tap_req``, ``tap_write``,
                                                            ``write_error``, ``write_ready``,
                                                            ``write_reply`` (1 each)
``u_input``      the row 0 record, the stream and round     ``write_round`` (2), ``error_hold``,
                 strobes, ``write_valid``                   ``first_round``, ``hold_valid``,
                                                            ``order_error`` (1 each)
``u_sequencer``  the read schedule, the window controls     ``next_round``, ``row0_seen``,
                 and the delay lines of the output buffer   ``written``, ``written_first`` (2 each,
                 write controls                             one flop for each parity),
                                                            ``abort_armed``, ``active``,
                                                            ``block_first``, ``taps_discard``,
                                                            ``taps_ready``, ``taps_requested``
                                                            (1 each)
``u_taps``       the bank enables and the tap read          ``command_state`` (2), ``bank_select``,
                 tracking                                   ``command_bank``, ``command_write``,
                                                            ``draining``, ``swap_ack``,
                                                            ``swap_err``, ``swap_requested``,
                                                            ``tap_err`` (1 each)
``u_window``     ``word_valid``
``u_lane0``,     ``load_armed`` and ``stage_valid``, the
``u_lane1``      enables of the lane's gates
``u_output``     the read-out fetch and data stages, the    ``pop_ptr``, ``push_ptr`` (3 each),
                 credits, ``output_hold``,                  ``read_round`` (2),
                 ``transfer_seen``                          ``round_complete``, ``slot_flag`` (four
                                                            flags of 1), ``out_valid``,
                                                            ``primed``, ``restart_pending``
                                                            (1 each)
===============  =========================================  =========================================

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously. Each is
synchronized by two ``core_clk`` flops (``ccf_sync``) into a request, and all
logic then resets synchronously, because the ASAP7 scan flops have no
asynchronous reset. ``ccf_clocks`` turns the two requests into the internal
signals below.

===============  ==============================================================
Signal           Behaviour
===============  ==============================================================
``core_close``   rises in the cycle after the core request and forces
                 ``in_ready`` low
``core_rst``     rises at least one cycle after ``core_close``. On release it
                 falls first, and ``core_close`` falls at least one cycle later
``cfg_close``    rises with the register request and forces the AXI ready
                 outputs low at the next ``cfg_clk`` edge. While the divider
                 is held it is loaded at every ``core_clk`` edge, which
                 matters only from an unknown power-on state
``cfg_rst``      rises only after a ``cfg_clk`` edge has sampled
                 ``cfg_close``. On release it is held until the request has
                 gone and two ``cfg_clk`` rising edges with the divider running
                 have sampled it. ``cfg_close`` falls one ``cfg_clk`` edge
                 after ``cfg_rst``
``both_rst``     ``core_rst`` and ``cfg_rst`` together. Resets the bank select
                 and the requested swap
===============  ==============================================================

The divider is held at 0 only while both requests are asserted and at least
two ``cfg_clk`` edges have sampled ``cfg_rst``. The register side has then
closed its ports and taken reset before its clock stops. Without that order,
``cfg_clk`` could stop while ``s_axi_awready`` and ``s_axi_wready`` are still
high, so a write could be accepted and lost (R-15). When both resets are
released on one edge, the stretch of ``cfg_rst`` lets the register side see
two clock edges in reset once the divider runs again (DR-4).

======================  =======================================================
Reset                   Effect inside the block
======================  =======================================================
core alone              The input closes, drops its counters and
                        resynchronizes. The sequencer aborts (``seq_abort``),
                        the pipeline control bits clear, the output falls
                        silent and due beats are lost. The tap command logic
                        refuses new commands, and a command that it has
                        already taken completes and is answered OKAY. A
                        draining swap completes, and a requested swap and the
                        bank select are kept. ``cfg_clk`` runs on and the
                        registers are untouched.
register alone          The AXI readys close, then ``ccf_regs`` resets
                        (TAP_ADDR, staging registers, command handshakes). The
                        stream, the banks and the swap state are untouched.
both                    As both of the above, and ``both_rst`` returns the bank
                        select to TB0 and the swap logic to idle. ``cfg_clk``
                        stops after the register side has taken reset.
======================  =======================================================

A tap command that is crossing to the core when a reset arrives ends as the
Thirlmere-CCF interface gives it in section Requests that meet. With a core
reset the core completes and acknowledges a command that it took before
``core_rst`` rose (OKAY), and answers a later one with ``tap_err`` (SLVERR).
With a register reset the response is lost, and the shadow word may or may
not have been written. The core completes its side of the handshake when
``tap_req`` falls.

Minimum length
^^^^^^^^^^^^^^

Each reset must be asserted for at least 16 ``core_clk`` cycles, with
``core_clk`` running. The figure adds up what a reset must clear while it is
asserted:

=================================================================  ==========
Step                                                               Cycles
=================================================================  ==========
two synchronizer flops                                             2
port closed one cycle ahead of the logic                           1
pipeline flush, 8 stages with their control bits                   8
register reset seen by two ``cfg_clk`` rising edges                4
margin, including an assertion that falls anywhere in a cycle      1
total                                                              16
=================================================================  ==========

Adding the steps rather than taking the longest chain is conservative for a
reset alone. The testbench applies every reset at exactly this length, alone
and together.

Scan
----

The modes are ``func`` and ``shift``. In ``shift``, ``core_clk`` runs at
100 MHz, ``test_mode`` opens the ``cfg_clk`` gate in every cycle, and
``scan_en`` is high. There are 16 scan chains (``scan_in[15:0]``
to ``scan_out[15:0]``). Flops are swapped for scan flops after the floorplan and
stitched by location after global placement, in 16 strips that run south
and back north, with the register side last in each chain. Behind the clock
tree, before hold repair, each chain is reordered between its first and last
flop so that consecutive flops hang on the same clock leaf, the leaves
following the strip's route. In release 1.3, 6,262 of the 6,839 links
between flops then joined flops of one leaf, against 3,927 in the stitch
order, so the shift paths carry almost no clock difference and need few hold
buffers. No flop follows the flop that drives its D, and the chains are
within one flop of each other, with
429 flops in every chain in release 2.0. No chain
ends on the first stage of a synchronizer, so that ``scan_out`` never shows
a flop that samples an asynchronous input directly. Each ``scan_out`` is
driven by a port buffer on the row nearest its pin, behind an AND gate with
``scan_en`` fixed beside it. The spare flops are on no chain. Every clock
gate but the ``cfg_clk`` gate takes ``scan_en`` on its test enable, so every
flop and macro is clocked in the shift.

Saturation status
-----------------

The saturation status of the Thirlmere-CCF interface (section Saturation
status) is part of the RTL. Release 1.4 added it as a change in metal, and
release 2.0 keeps its function exactly. The flags stand in ``ccf_round``
beside the rounding registers.

Each of the four sample lanes (lane 0 I and Q, lane 1 I and Q) has a flop in
``lane_saturated[3:0]`` on the rounding register's gated clock, which takes
whether the lane's rounded value lies outside the 16-bit range with the
output word. A sum lies outside when its bits 31 to 25 differ, unless bits 31
to 9 are ``0x7EFFFF`` (-32768.5 to just below -32768, which rounds up to
-32768), or when bits 31 to 9 are ``0x00FFFF`` (32767.5 and above). The flag
is registered in the stage, because a flag taken straight from the rounding
logic across the die read -122.7 ps at 709 ps (run 27e of the run record
"Release 1.4").

In the cycle of the output buffer write the word flag is
``word_saturated = ob_wr_en & |lane_saturated``, and
``{ob_wr_macro[0], ob_wr_addr[7:5]}`` give the chain of the word being
written. ``saturated`` and ``sat_chain`` stand behind a clock gate of their
own, ``u_flag_gate``, whose enable is
``rst | clear | (word_saturated & ~saturated)``. On each edge that it passes
they take the word flag and its chain, or 0 in reset (``rst`` is
``core_rst``). The first block to saturate since the flags were clear is
therefore kept, and a saturation in the cycle of a clear wins. The clear is
``clear_first`` of ``ccf_input``, the one ``core_clk`` cycle of CLEAR_ERROR
that ORDER_ERROR takes too. The flags stay in the ``core_clk`` domain, and
the register side reads them through the read mux as it reads ORDER_ERROR.
ID gives version 2.

Units
-----

Every unit runs on ``core_clk`` and resets with ``core_rst`` unless the table
says otherwise. The module of each unit is in its own file in ``rtl/``.

=================  =================  ==========================================
Instance           Module             Job
=================  =================  ==========================================
(top)              ``ccf``            port registers, instances
``u_clocks``       ``ccf_clocks``     divider, ``cfg_clk`` gate, ``cfg_phase``,
                                      reset synchronizers and sequencing
``u_regs``         ``ccf_regs``       AXI4-Lite slave on ``cfg_clk``
                                      (``cfg_rst``, ``cfg_close``), staging,
                                      control and status, command handshakes
``u_input``        ``ccf_input``      order check, resynchronization, IB0 to
                                      IB7, write hold register, row 0 record
``u_sequencer``    ``ccf_sequencer``  round tracking, read schedule, gain and
                                      tag store, tap read, output buffer write
                                      control, guards for ``in_ready``
``u_taps``         ``ccf_taps``       TB0 and TB1, shadow access, Booth recoding
                                      into the next-tap register, swap state
                                      (``both_rst`` for bank select and
                                      requested swap)
``u_window``       ``ccf_window``     five-word window, history zeroing, sample
                                      selection for both lanes
``u_lane0``,       ``ccf_lane``       active tap register, partial products,
``u_lane1``                           carry-save tree, carry-propagate adders
``u_round``        ``ccf_round``      rounding, saturation, output buffer write
                                      data register, saturation status
``u_output``       ``ccf_output``     OB0 to OB3, priming, credits, read-out,
                                      ``out_ready`` skid, stall and drain
=================  =================  ==========================================

The 14 macros are explicit instances, without generate loops, because the
floorplan finds them by name. Inside every SRAM wrapper the macro is
``u_macro``.

====================================  =========================  ===============
Instances                             Wrapper                    Macro
====================================  =========================  ===============
``u_input/u_ib0`` to ``u_ib7``        ``ccf_sram_256x64``        fakeram_256x64
``u_output/u_ob0`` to ``u_ob3``       ``ccf_sram_256x64``        fakeram_256x64
``u_taps/u_tb0``, ``u_taps/u_tb1``    ``ccf_sram_64x256``        fakeram7_64x256
====================================  =========================  ===============

Cells and macros are used only behind these wrappers:

=====================  ============================================  ==========================
Wrapper                Ports                                         Contents
=====================  ============================================  ==========================
``ccf_sram_256x64``    ``clk``, ``scan_en``, ``ce``, ``we``,         fakeram_256x64 ``u_macro``,
                       ``addr[7:0]``, ``wdata[63:0]``,               its clock gate ``u_gate``
                       ``rdata[63:0]``                               enabled by ``ce``
``ccf_sram_64x256``    ``clk``, ``scan_en``, ``ce``, ``we``,         fakeram7_64x256 ``u_macro``,
                       ``addr[5:0]``, ``wdata[255:0]``,              its clock gate ``u_gate``
                       ``rdata[255:0]``                              enabled by ``ce``
``ccf_clock_gate``     ``clk``, ``enable``, ``test_enable``,         ICGx1_ASAP7_75t_L
                       ``gclk``                                      ``u_cell``, ``test_enable``
                                                                     tied to ``scan_en``, but
                                                                     to ``test_mode`` at the
                                                                     ``cfg_clk`` gate
``ccf_sync``           ``clk``, ``d``, ``q``                         two flops, ``u_stage1``
                                                                     and ``u_stage2``
=====================  ============================================  ==========================

The macros are single-port with no write mask, and their Liberty is typical
only (218 ps access, 50 ps setup). Sign-off derates them by 10%, and every
figure that rests on them is an estimate. The testbench uses the project's
own models of both macros in ``tb/models/``. A write stores the word, a read
returns it one edge later, ``rd_out`` holds while ``ce`` is low, and an unknown
address with ``ce`` high reads as unknown. The kit's model of fakeram_256x64
must not be used, because it ORs a write into the stored word.

Signals between the register side and the core are levels held until the
other side answers, and they are timed as synchronous paths:

==========================================  ==========  ==========================
Signal                                      Direction   Meaning
==========================================  ==========  ==========================
``tap_req``, ``tap_write``, ``tap_addr``,   to core     tap command, held until
``tap_stage[191:0]``                                    ``tap_ack``. Stage t is in
                                                        bits 24t+23..24t as {Q, I}
``tap_ack``, ``tap_err``, ``tap_rdata``     to regs     four-phase answer, read
                                                        data valid with the ack
``swap_req``                                to core     held until ``swap_ack``
``swap_ack``, ``swap_err``                  to regs     ``swap_err`` while
                                                        SWAP_PENDING is set
``clear_error``                             to core     held until taken
``swap_pending``, ``active_bank``,          to regs     STATUS fields
``order_error``, ``synced``, ``primed``,
``saturated``, ``sat_chain``
==========================================  ==========  ==========================

The B response of a command is offered only after the core's answer.

``cfg_clk`` rises at every second rising edge of ``core_clk``, and both come
from one tree. A path from a ``core_clk`` register into a ``cfg_clk``
register is checked for setup from the ``core_clk`` edge between two
``cfg_clk`` edges to the next ``cfg_clk`` edge (one ``core_clk`` period), and
for hold at each ``cfg_clk`` edge against the ``core_clk`` edge that coincides
with it. At each of its edges the register side therefore takes the value
that the core held before that edge. A value launched at an edge that the two
clocks share is taken two ``core_clk`` cycles later, and one launched at the
edge between them one cycle later. A path from a ``cfg_clk`` register into
the core is checked for setup at the next ``core_clk`` edge and for hold at the
same edge, so the core takes it one cycle after the ``cfg_clk`` edge that
launched it.
``cfg_close`` changes only at ``cfg_clk`` edges. Its paths into the register
side and to the AXI outputs have two ``core_clk`` periods for setup and hold
at the same edge, so the register side sees each change one ``cfg_clk`` cycle
later. An assertion in ``ccf_clocks`` checks that ``cfg_close`` holds between
``cfg_clk`` edges.

The RTL simulation takes the same values. The ``cfg_clk`` gate's output rises
in the same time step as ``core_clk``, before any ``core_clk`` register has
updated, as at every other gate. The run record "AXI response cycles on the
routed netlist" compares every AXI handshake of the RTL and the routed
netlist.

Inside the core the main signals are:

================================  ====================  =========================
Signal                            From, to              Meaning
================================  ====================  =========================
``round_written``,                input, sequencer      last beat of a round is
``round_parity``                                        in its buffer
``row0_valid``, ``row0_chain``,   input, sequencer      gain and bank tag of a
``row0_parity``, ``row0_gain``,                         block, taken at its row 0
``row0_tag``                                            beat
``slot_beat``                     input, taps           chain 0 slot start taken
                                                        in step
``stream_beat``, ``resync``       input, output         beat taken in step, start
                                                        of a resynchronization
``ib_rd_en_next``                 sequencer, input      next cycle's reads, for
                                                        the write arbitration
``tap_rd_en``, ``tap_rd_bank``,   sequencer, taps       active bank read
``tap_rd_addr``
``next_taps``,                    taps, lanes           recoded taps of the next
``next_taps_valid``                                     block
``win_sel``, ``win_shift``,       sequencer, window     window control
``win_zero``
``tap_load``                      sequencer, lanes      load the active tap
                                                        register
``ob_round_written``              sequencer, output     first guard
``ob_set_free``                   output, sequencer     second guard
``seq_abort``                     sequencer, taps       no block left that reads
                                                        the old bank
``out_stall``, ``drain_done``     output, input         ``in_ready`` conditions
================================  ====================  =========================

Floorplan
---------

The core is a rectangle of 1.6:1, long side east to west, sized so that
cells and macros fill 62% of it at the first floorplan. For a total area A of
cells and macros the width is √(1.6·A/0.62) and the height is the width
divided by 1.6. The macros take 11,540 µm² (twelve 256x64 macros of
16.72 × 42 µm and two 64x256 macros of 33.25 × 46.8 µm). The planning estimate
of about 10,000 µm² of cells gives 236 × 147 µm. The final figures are given by
the first synthesis, see the run records. With the 40,145 cells of the frozen
RTL the outline is 219.56 × 137.43 µm (30,175 µm², 1.598:1), snapped to whole
rows and sites inside a 2.16 µm margin.

From RTL freeze on, the outline is a fixed figure of the floorplan and no
longer follows synthesis, so the pins and the die stay where the chip expects
them. The die is 219.564 × 137.430 µm and the core 215.244 × 133.110 µm, and
the locked limits cap the die at 30,175 µm². A later netlist only moves the
utilization, which the floorplan check reports for the current netlist and
fails above 63%.

::

     N                       scan pins
       +----------------------+---------+-------------+---------+
       | IB0  IB1  IB2  IB3   |   TB0   |             | OB0 OB1 |
       +----------------------+---------+-------------+---------+
     W | input, hold register,   lane 0, tap read,    | read-out| E
     in| sequencer, window,      next taps, lane 1,   | port    | out
       | reset synchronizers     round                | regs    |
       +----------------------+---------+-------------+---------+
       | IB4  IB5  IB6  IB7   |   TB1   | AXI, staging| OB2 OB3 |
       +----------------------+         |             |         |
       | strip: port cells    |         |             |         |
       +----------------------+---------+-------------+---------+
     S   clock, resets and cfg_phase at the SW corner, then AXI4-Lite

Data flows west to east along the middle band. The north row holds the input
buffer set of even rounds and the south row that of odd rounds. Within a row
the buffers stand in mirrored pairs, so that their 42 µm pin edges face a common
channel of about 10 µm that opens onto the middle band. The output buffers sit
in the east corners in the same way, with the read-out and the port registers
between them. TB0 is placed in the north row and TB1 in the south row, each
with its pin edge toward the middle band, so that the tap read select and the
next-tap register lie between the two lanes at equal distance from both banks.
Every macro sits flush with the core edge except IB4 to IB7, which stand on
the port cell strip.

A row then holds about 147 µm of macros (four input buffers, one tap bank,
two output buffers), which with the pin channels comes to about 185 µm. That is
a floor on the core width. It binds only below about 1,700 µm² of cells, so it
does not limit this block. The middle band is the core height less the two
42 µm macro rows, and over the input buffers less the strip as well. The
floorplan script places every macro by query from this plan.

Spare cells
^^^^^^^^^^^

The block holds 42 groups of spare cells for changes in metal. A group is 14
cells in one row (2.06 µm², 7.6 µm): two SDFHx1, one ICGx1, two NAND2x1,
two NOR2x1, one AO22x1, one OAI22x1, one XOR2x1, two INVx2, one BUFx4 and a
TIELO that holds every input of the group low, clock pins included. The
outputs are open. The flops and the gate carry new state, the gates build a
small function in two levels, and the inverters and the buffer set polarity,
drive long nets and pad hold.

The groups stand on a designed grid of rows of groups about 25 µm apart,
every other row shifted by half a pitch, with extra groups over the round
stage, the output stage and the register side, where changes are most
likely. Every row position lies within 25 µm of a group centre and within
15 µm over those three regions, counted along the axes. ``flow/layouts/standard_spares.txt``
holds the group count, the mix and the region outlines, and both the flow
and the spare cell check read it. The groups are created after the
floorplan stage's tie repair, so each keeps its one tie cell, and fixed on
their sites before global placement. Every spare but the flops, and every
tie net, is do-not-touch, so no repair or buffer removal takes them. The
spares take 86.3 µm² (1.1% of the standard-cell area) and leak 0.80 µW at
TT. The checks of tied inputs, scan and clock gating list them apart.
Release 2.0 uses none of them.

Port cell strip
^^^^^^^^^^^^^^^

IB4 to IB7 stand 3.216 µm above the south core edge, on a strip of four
standard-cell rows (y 2.160 to 3.240 µm) that runs from the west core edge to
TB1. The four rows and the macros' 2 µm row halo take 12 rows (3.24 µm), which
the macro placement rounds down to the 0.048 µm M4 tracks. The strip is as
tall as the port cells need and no taller, because the read-data pins of IB4
to IB7 lie in the lower 18 µm of each macro. In a taller strip the placer
would put read selects of the south set there, whose outputs would then climb
45 to 50 µm of rowless channel to the window on the one-cycle buffer read.

A hard placement blockage covers the strip and the halo above it, from the
west core edge to TB1 (x 2.16 to 99.09 µm). The strip holds port cells only:
the first cell of both resets and of each AXI4-Lite input that the register
map reads, and the driver of each AXI4-Lite output and of ``cfg_phase``, 96
buffers in all. Beside them stand the tie cells of the constant AXI4-Lite
outputs and the rows' tap and end cap cells. Each port cell is sized from the
pins it drives and the wire to them, and is placed and fixed on the row
nearest its pin before global placement. The blockage is then cut around the
fixed cells, so that neither the placer nor repair puts another cell there.
It is taken off once the block is routed, because the filler cells must close
the strip's rows to join their n-wells to the tap cells.

The reset synchronizers, the ``cfg_phase`` register and every other flop stay
with the core sinks, where the clock tree reaches them. The synchronizers and
the ``cfg_phase`` register stand at the west end of the band, above IB4. A
flop in the strip would be about 170 µm from the last trunk tap, across IB4
or a channel in which no clock buffer can stand.

Over the input buffers the band loses only the strip's 12 rows. From the west
core edge to the east edge of IB3 and IB7 it holds 154 rows (3,614.1 µm²)
against 166 rows (3,895.8 µm²) in release 1.1.

The placed cells fill 58.0% of that band, against 57.2% in release 1.1 (runs
24b and 24a of the run record "South strip and the AXI4-Lite pins beside the
clock").

Pins
^^^^

``core_clk`` is placed at the south-west corner, about 1 µm from the west
core edge. The resets and ``cfg_phase`` follow it east on the south edge, and the
106 AXI4-Lite pins follow them as one group in front of the strip, with no
other port between. The nearest AXI4-Lite pin must be within 15 µm of
``core_clk`` and the farthest within 70 µm, centre to centre along the edge.
Every input that the block reads drives one cell, and every output is driven
by one cell, the 16 ``scan_out`` gates included. That cell stands at most 2 µm
farther from its pin than the row nearest the pin, so that the hand-off
models carry no long wire at a port. ``core_clk`` is the exception,
since it drives the clock trunk.

The AXI4-Lite nets run between the strip and the register side through the
pin channels and over the macros on M5 to M7.

The AXI4-Lite budget of 780 ps counts from the mean ``cfg_clk`` arrival, as
the constraints count it. In release 1.1, with the pins beside the register
side, the worst AXI4-Lite port had 246 ps of setup margin at SS. With the
longer nets of release 1.2 the worst input has 262.6 ps and the worst output
397.1 ps in the flat timing of the view check (run record "Release 1.2").

The input and output stream pins stand where release 1.2 placed them, from
a pin table that ``make stream_pins`` writes from the 1.2 abstract, so that
a new layout does not move them. They stay in the middle band, about 2 µm clear of
the tap banks, the tallest macros of either row, because M4 is blocked beside
a macro. The strip lifts the top edge of IB4 to IB7 to y 47.376 µm, still
below TB1's top edge at 48.96 µm, so the band's lower limit does not move. The
test pins stay on the north edge between TB0 and the output buffers, where the
rows reach the edge. The integration notes give every range.

=========================  =======  =========================================
Pins                       Edge     Count
=========================  =======  =========================================
input stream               west     73, in the middle band
output stream              east     71, in the middle band
clock, resets,             south    4, from the south-west corner
``cfg_phase``
AXI4-Lite                  south    106, east of ``cfg_phase``
test                       north    34, between TB0 and the output buffers
=========================  =======  =========================================

Compact layout
--------------

Release 3.0 adds a second layout of the same netlist for chips with smaller
slots: the compact layout, with the standard layout's RTL, function, clocks,
modes, ports, macros, pin edges and pin order, and both grades. The standard
layout above stays the requirements' design and is rebuilt as in release
2.0. Each layout's figures stand in ``flow/layouts/standard.mk`` and
``flow/layouts/compact.mk`` (the floorplan check's limits in
``NAME_checks.mk``), and ``make LAYOUT=compact`` builds the compact layout
in ``build/compact``.

Outline. The die is 208.602 x 130.140 um (27,147 um2, 10.0% below the
standard layout's 30,175 um2, 1.6029:1) with the same 2.16 um margin, so the
core is 204.282 x 125.820 um on whole rows and sites. The macros, their
halos, the rowless channels and the strip take the same area in any
outline, so the cut comes out of the rows: the outline is sized from row
area, not from utilization with the macros. Its rows hold 10,582 um2, which
the final cells fill to 69.0% (the standard layout: 11,770 um2, 63.0%). The
synthesized cells, spares and macros fill 69.9% of the core. The candidates
of 6, 8, 10 and 12% below the standard die were placed and globally routed
first; the run record "Release 3.0" gives them, and why 10% was taken.

Channels and halos. The buffer pairs' channels are 5 um (10 um in the
standard layout). A pair's 278 pins stand at 0.288 um and more along M4; in
the channel each needs only its stub and a via to M3 or M5, since M5 to M7
run over the buffers, which block M1 to M4 only. The tap banks' channels are
7 um (10 um): a bank's 521 pins stand on every M4 track, and their vias are
staggered over several M5 and M3 tracks. The row halo beside the macros is
3.6 um (5.2 um), more than half a pair channel, so that no channel between
two macros holds rows; the halo above and below a macro stays 2 um, which
the macro grids' reach of 1 um needs. The input buffer pairs stand two sites
apart before the move onto the site grid, which leaves 0.074 um between IB1
and IB2, as in the standard layout (one site would leave 0.020 um, under
M4's spacing).

Macro arrangement. TB0 keeps its place in the north row beside IB3. TB1
moves east along the south row by 41.45 um, until its 3.6 um row halo meets
that of OB2, so that the banks no longer face each other across the middle
band. Facing each other in this outline they left a band of 32.0 um between
them (39.3 um in the standard layout), where every candidate's global route
overflowed at the mouths of the banks' channels. Both banks keep their
orientation: turned, their M4 supply straps would run beside the grid's M5
straps and their signal pins across M4's tracks. TB1's pins face rows, so
the tap cell hook cuts every row that reaches into its 7 um channel, and the
strip of port cells ends at IB7's row halo (x 82.74 um) instead of at TB1.
The tap read select no longer lies at equal distance from both banks.

==========  ================  =========  ===============  ===========
Macro       Master            x (um)     y (um)           Orientation
==========  ================  =========  ===============  ===========
IB0, IB4    fakeram_256x64    2.160      85.872, 5.376    FN
IB1, IB5    fakeram_256x64    23.868     85.872, 5.376    N
IB2, IB6    fakeram_256x64    40.662     85.872, 5.376    FN
IB3, IB7    fakeram_256x64    62.424     85.872, 5.376    N
TB0         fakeram7_64x256   86.130     81.024           N
TB1         fakeram7_64x256   127.548    2.160            N
OB0, OB2    fakeram_256x64    167.994    85.872, 2.160    FN
OB1, OB3    fakeram_256x64    189.702    85.872, 2.160    N
==========  ================  =========  ===============  ===========

Pins. Every pin keeps its edge and its place in the order. The clock, the
resets, ``cfg_phase`` and the AXI4-Lite pins stand on the south edge as in
the standard layout, within 70 um of ``core_clk``. The stream pins keep their
order along the west and east edges; their heights are mapped from the
standard layout's middle band (50.96 to 86.47 um) onto the compact one's
(50.96 to 79.18 um) and put on M4 tracks at least two tracks apart
(``flow/layouts/compact_stream_pins.txt``, written by ``make
compact_stream_pins``). The test pins stand on the north edge between TB0
and the output buffers, in front of the rows there.

Spare cells. The compact layout holds 34 groups of the same 14 cells. The
areas of the narrow 15 um bound are taken from a trial placement in the
compact outline (``make compact_spares``): rectangles around the registers
of the round stage, the output stage and the register side, from the 10 um
bins that hold at least 8 of them, grown by 2 um and clipped to the core. The
core keeps the 25 um bound. The grid's placement samples the rows every
five sites, and 34 groups then meet both bounds in the spare check.

Grid and timing figures. The power grid keeps the standard layout's straps
over the rows; sign-off judges the static drop at both grades with 3.0 and
3.4 mW added to each macro. The repairs aim at the same +15 ps, and the
compact layout sets its own figures from its gap to sign-off (``make
hold_gap LAYOUT=compact``): a setup reserve of 60 ps for the hold repairs and
the power recovery, an input port hold margin of 12 ps after global
routing, a reserve of 10 ps for the repair on the routed database, and a
second placement repair that lifts the paths below +15 ps on those paths
alone.

Clock tree
----------

The clock enters at the south-west corner. A placed trunk of strong buffers
carries it along the middle band to the centroid of the sinks, and the tree
builder works below the trunk's taps. The output buffers and port registers in
the east are about 380 µm of Manhattan distance from the clock pin, so the
trunk's layer and buffer spacing are chosen for 380 ps of insertion delay.

The ``cfg_clk`` gate, the divider flop and every other clock gate are
ordinary ``core_clk`` sinks below the trunk. The divider stands beside the
``cfg_clk`` gate, at the centroid of the register side. It is clocked with
the core sinks, after the gate, whose own clock pin is earlier by the delay
of the ``cfg_clk`` branch, so the enable meets the gate's hold check. Each
clock gate stands at the centroid of its loads, except an SRAM gate, which
stands on the row nearest its macro's clock pin, since the pin channels hold
no rows. The branches behind the gates are built first, the deepest first,
and the tree below the trunk then balances the free sinks against them. The
register side's gates stand behind the ``cfg_clk`` gate, so they are built
before it.

While the tree is built, ``cfg_clk`` is taken out of the constraints. The tree
builder stops at the source of a generated clock and would clock the
``cfg_clk`` gate as a plain sink, which put the register side about 100 ps
after the core sinks. The constraints are read again after the tree.

============================  ===========
Figure at SS                  Target
============================  ===========
``core_clk`` insertion        380 ps
``cfg_clk`` insertion         380 ps (450 ps limit)
skew in each clock and        60 ps
across both, macros included
============================  ===========

The project's clock report lists the divider and the ``cfg_clk`` gate's clock
pin among the core sinks, and gives the difference of clock arrival between
the launching and capturing registers of every crossing path.

Power grid
----------

Each layer of the grid crosses the one below it, from the M1 and M2 rails up
to the M8 and M9 mesh that carries the supply pins. Signals stay on M1 to M7.
The static drop must stay within 3% of 0.63 V (19 mV) on each rail at the
workload's power.

=====  ===========  ============  ======================================
Layer  Width (µm)   Pitch (µm)    Role
=====  ===========  ============  ======================================
M1/M2  0.018        row           rails
M5     0.12         10.8          straps across the rails
M6     0.288        10.8          straps across M5
M7     0.544        21.6          straps across M6, 7.5% of M7's tracks
M8     1.6          12.0          mesh
M9     1.6          12.0          mesh and supply pins
=====  ===========  ============  ======================================

The SRAMs' supply pins run along M4 across the whole macro. Each macro has
its own M5 straps at a 2.16 µm pitch, which keep 1.2 µm clear of the signal
pins at either side edge, and its own M6 and M7 straps at a 5.4 µm pitch up to
the M8 mesh. The M6 to M7 cuts are spaced at 78 nm and the M8 to M9 cuts at
114 nm, because the default spacing breaks the kit's via rules.

The macros' Liberty gives 1.345 pJ on each clock edge, which is 3.8 mW for a
macro clocked every cycle at 709 ps and 4.3 mW at 625 ps (estimate,
typical-only model). Behind their gates the macros are clocked only when
accessed, and draw about 1 mW each at the workload at 709 ps, below the 3 mW
per macro that the requirements assume at full access. The sign-off power
settings therefore add that figure to every macro instance for the static
drop, scaled with the clock to each grade (3.0 mW at 709 ps and 3.4 mW at
625 ps), and the power is stated with and without that addition.

Budgets
-------

=========================  ================================================  ===========================
Item                       Target                                            Measured by
=========================  ================================================  ===========================
clock periods              709 ps and 1418 ps, or 625 ps and 1250 ps         sign-off
                           (section Grades), 10 ns in shift, at SS 0.63 V
                           100 C with 5% OCV, hold also at FF
uncertainty                21 ps setup, 8 ps hold                            sign-off
input stream               320 ps input and output delay on ``core_clk``     sign-off
output stream              355 ps input and output delay on ``core_clk``     sign-off
AXI4-Lite                  780 ps on ``cfg_clk``                             sign-off
other ports                355 ps, 3.0 ns in shift                           sign-off
input buffer read to       218 ps plus 10% and the 8:1 select within one     sign-off (estimate)
window                     cycle
cells                      about 80,000 at the first synthesis, ceiling      sign-off
                           160,000
Vt mix                     SLVT at most 32% of cells                         project script
utilization                62% at the first floorplan, at most 63% in the    project script
                           fixed outline
insertion, skew            380 ps each clock (450 ps limit on ``cfg_clk``),    project clock report
                           60 ps in each clock and across both
datapath latency           8 cycles (at most 10), every chain and tap set    RTL constant, testbench
end-to-end latency         126 samples every chain, 1446 cycles at 7 beats   testbench on RTL and the
                           in 10 cycles at both periods, before and after a  routed netlist
                           swap
throughput                 no stall at 7 beats in 10 cycles, at least 70%    testbench, sequencer
                           of cycles at saturation, blocks 36 cycles apart   assertion
input buffer write wait    at most 4 cycles, then 1 for the next write       sequencer assertion
reset length               16 ``core_clk`` cycles                            testbench
scan                       16 chains                                         project script
IR drop                    3% per rail                                       sign-off
layers                     signals M1 to M7, supply M8 and M9                sign-off
macro power                as the workload gives (estimate), and 3.0 mW      power and IR report
                           (709 ps) or 3.4 mW (625 ps) added to each macro
                           for the static drop
=========================  ================================================  ===========================

Open items
----------

* The hand-off timing models are written by the layout tool's timer and
  checked against flat timing in sign-off's timer. In release 2.0 they agree
  within 2.9 ps at every port at both grades, and the models of the two
  grades come out the same, since no arc holds the period. No TT model is
  written.
* The SRAM views are typical only, so the SRAM timing and power are
  estimates.
* Of the hold at FF, 6 ps is the block's reserve for the chip's flat timing,
  since hold inside a block has read 4 to 6 ps worse in flat timing than
  alone.
* The testbench runs at 7 beats in 10 cycles, which is above the radio's
  load at 1.6 GHz (384 beats in 625 cycles, 61.4%). The latency at that
  cadence, about 1,646 cycles (1008 beats × 625/384 plus the fixed delay of
  the read-out), is derived and not run, because the locked bench has no
  setting for that rate.
