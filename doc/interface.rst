Thirlmere-CCF interface
=======================

Thirlmere-CCF filters the sample streams of 16 receive chains. You feed it
beats from the down-converter on the input stream, load the filter taps
through AXI4-Lite, and take the corrected beats from the output stream in the
order in which they arrived. This page gives what you see at the ports and in
the registers, fully enough to build a bus model and a checker from it.

All signals are active high unless the name ends in ``_n``. Every port except
the resets is synchronous to ``core_clk``, or to ``cfg_clk`` where the table
says so. ``cfg_clk`` is ``core_clk`` gated open in every second cycle inside
the block, so it rises at every second rising edge of ``core_clk``. Its rising
edges are shown to you by ``cfg_phase``, which is high during the
``core_clk`` cycle that ends on a ``cfg_clk`` rising edge. An AXI master that
runs on ``core_clk`` samples and drives the AXI ports only at those edges.

Ports
-----

Clock, resets and test
^^^^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``core_clk``       in     1      clock, 709 ps at the 1.41 GHz grade and
                                 625 ps at the 1.6 GHz grade
``core_rst_n``     in     1      core domain reset, asynchronous, active low
``cfg_rst_n``      in     1      register domain reset, asynchronous, active low
``cfg_phase``      out    1      high in the cycle that ends on a ``cfg_clk``
                                 rising edge
``test_mode``      in     1      0 in functional operation, 1 for scan shift
``scan_en``        in     1      scan shift enable, 0 in functional operation
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs, 0 outside scan shift
=================  =====  =====  ==============================================

Input stream
^^^^^^^^^^^^

A beat is transferred on a rising edge of ``core_clk`` at which ``in_valid``
and ``in_ready`` are both high.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``in_valid``       in     1      a beat is offered
``in_ready``       out    1      the block takes a beat at this edge
``in_data``        in     64     two complex Q1.15 samples, see below
``in_chain``       in     4      receive chain of the beat
``in_gain``        in     2      receiver gain state
``in_slot_start``  in     1      first beat of a slot
=================  =====  =====  ==============================================

Output stream
^^^^^^^^^^^^^

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
``out_valid``       out    1      a beat is offered
``out_ready``       in     1      the beamformer takes the beat at this edge
``out_data``        out    64     two filtered complex Q1.15 samples
``out_chain``       out    4      receive chain of the beat
``out_slot_start``  out    1      copy of the input beat's ``in_slot_start``
==================  =====  =====  ==============================================

``in_data`` and ``out_data`` carry the earlier sample of the pair in the low
half: sample 0 I in bits 15..0, sample 0 Q in 31..16, sample 1 I in 47..32 and
sample 1 Q in 63..48. Every field is two's complement.

AXI4-Lite
^^^^^^^^^

All AXI ports are synchronous to ``cfg_clk``. Addresses are byte addresses of
12 bits, and bits 1..0 are ignored. The protection signals of AXI4-Lite are
not implemented.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``s_axi_awvalid``      in     1      write address valid
``s_axi_awready``      out    1      write address ready
``s_axi_awaddr``       in     12     write address
``s_axi_wvalid``       in     1      write data valid
``s_axi_wready``       out    1      write data ready
``s_axi_wdata``        in     32     write data
``s_axi_wstrb``        in     4      byte strobes
``s_axi_bvalid``       out    1      write response valid
``s_axi_bready``       in     1      write response ready
``s_axi_bresp``        out    2      ``00`` OKAY or ``10`` SLVERR
``s_axi_arvalid``      in     1      read address valid
``s_axi_arready``      out    1      read address ready
``s_axi_araddr``       in     12     read address
``s_axi_rvalid``       out    1      read data valid
``s_axi_rready``       in     1      read data ready
``s_axi_rdata``        out    32     read data
``s_axi_rresp``        out    2      ``00`` OKAY or ``10`` SLVERR
=====================  =====  =====  ==========================================

Input stream
------------

Beats arrive in a fixed order of chains, chain 0 first and chain 15 last, one
beat for each chain. Sixteen beats form a row, and 32 rows form a round, which
holds one block of 64 samples for every chain. ``in_slot_start`` may be high
only on the chain 0 beat of row 0 of a round, and marks the first round of a
slot. A block takes the gain state of its first beat (row 0), and ``in_gain``
of the other 31 beats of the block is ignored.

After a core reset the block is out of step with the stream. It takes every
offered beat and discards it until a chain 0 beat with ``in_slot_start``
arrives, which becomes row 0 of round 0. This is called resynchronization.
While the block is in step, a beat whose ``in_chain`` differs from the expected
chain, or a beat with ``in_slot_start`` high that is not the chain 0 beat of row
0, is an order error. The beat is discarded, STATUS.ORDER_ERROR is set, and the
block then resynchronizes as after a reset. A beat that carries
``in_slot_start`` and causes the error is discarded too, so the next slot start
ends the resynchronization. A lost beat shows as an order error at the next
beat.

``in_ready`` is low only in these cases:

* while the core domain is in reset, from at least one cycle before the core
  logic takes reset until the cycle after it has left reset, which is at most
  10 cycles after ``core_rst_n`` rises;
* while the output owes beats that ``out_ready`` has held back (the output is
  stalled), until at most 8 cycles after the last of them has been taken;
* while taking the next beat would break a buffer guard, which happens only
  when the 497 beats that follow a round's last beat arrive in fewer than 588
  cycles, that is above 84.5% of the cycles;
* after an order error, until at most 8 cycles after every output beat that
  was due before the error has been delivered.

A source that offers a beat in 7 of every 10 cycles, or at the down-converter's
rate of 4096 beats in 5875 cycles, with ``out_ready`` held high, never sees
``in_ready`` low after the first chain 0 slot start beat.

Output stream
-------------

For every beat taken at the input after resynchronization, one beat leaves the
output, 1008 beats behind: output beat k is offered once input beat k + 1008 of
the same resynchronized stream has been taken. The output beat carries the
filtered samples of input beat k, with the chain number and the slot start flag
of that beat. Every sample therefore leaves exactly 126 samples of its own
chain after it arrived.

An output beat is due once its release beat (input beat k + 1008) has been
taken. The output is silent (``out_valid`` low) after a reset and after every
order error until it is primed again by 1008 beats of the new stream. At an
order error, the beats that were already due are still delivered, in order,
and only then does the output fall silent. The last 1008 beats of the old
stream, whose release beats never came, are not delivered.

``out_valid`` never falls without a transfer, except when the core domain takes
reset, and ``out_data``, ``out_chain`` and ``out_slot_start`` hold while
``out_valid`` is high and ``out_ready`` is low. With ``out_ready`` held high,
and while no buffer guard acts, the delay from taking input beat k + 1008 to
offering output beat k is 5 cycles for every beat, so the end-to-end latency in
cycles is constant for any input cadence whose period in beats divides 1008.
When the 497 beats that follow a round's last beat arrive in fewer than 588
cycles, a guard can hold the first output beats of that round back, and
``in_ready`` then throttles the input. With ``out_ready`` held high, a due
beat is then offered at most 16 cycles after the later of its release beat
and the last output buffer write of its round, which comes 588 cycles after
the round's last beat is taken.

Filter
------

Output sample n of chain c is the sum over the taps t < TAPS of h[t] x[n - t],
with complex products, where x are the chain's input samples and h the tap set
of the block that contains sample n. The history of the first block after
resynchronization is zero. Taps are Q2.10 and samples Q1.15, so each product is
exact and the sum is exact in 32 bits. The sum is rounded once, at bit 10, to
nearest with ties to even, and saturated to the 16-bit range -32768 to 32767.
TAPS is 8 in this release (the ID register gives it).

The tap set of a block is the word at address {chain, gain} of the bank that
the block uses. A block uses the bank that was active at its first beat.

Registers
---------

===========  ==============  ======  ===========  ==========================================
Offset       Name            Access  Reset        Fields
===========  ==============  ======  ===========  ==========================================
``0x000``    ID              RO      see fields   [31:16] ``0x0CCF``, [15:8] version 2,
                                                  [7:0] TAPS
``0x004``    CONTROL         WO      0            [0] SWAP, [1] CLEAR_ERROR
``0x008``    STATUS          RO      0 by both    [0] SWAP_PENDING, [1] ACTIVE_BANK,
                                     resets,      [2] ORDER_ERROR, [3] SYNCED, [4] PRIMED,
                                     [11:2] by a  [5] SATURATED, [11:8] SAT_CHAIN
                                     core reset
``0x00C``    TAP_ADDR        RW      0            [5:2] chain, [1:0] gain
``0x010``    TAP_COMMAND     WO      0            [0] WRITE, [1] READ
``0x020``    TAP_STAGE0      RW      0            [11:0] tap I, [23:12] tap Q
...          ...             ...     ...          ...
``0x03C``    TAP_STAGE7      RW      0            [11:0] tap I, [23:12] tap Q
===========  ==============  ======  ===========  ==========================================

Fields that the table does not name read as 0 and ignore writes. CONTROL and
TAP_COMMAND read as 0. A write acts only on the bytes whose strobe is high, and
a command bit acts only if the strobe of byte 0 is high.

=================  ==========================================================
Field              Meaning
=================  ==========================================================
SWAP               1 requests a swap of the tap banks at the next slot start
CLEAR_ERROR        1 clears ORDER_ERROR, SATURATED and SAT_CHAIN
SWAP_PENDING       a swap has been requested and the old bank is still in use
ACTIVE_BANK        the bank that blocks starting now use (0: TB0, 1: TB1)
ORDER_ERROR        an order error has been seen since it was last cleared
SATURATED          a computed sample has rounded to a value outside -32768 to
                   32767 since the field was last cleared
SAT_CHAIN          the chain of the first block, in computing order, with such
                   a sample since SATURATED was last clear (0 while it is clear)
SYNCED             the input is in step with the stream
PRIMED             set once the 1008th beat of the stream has been taken,
                   before output beat 0 is released, and cleared by an order
                   error and by a core reset
WRITE              writes TAP_STAGE0 to TAP_STAGE7 into the shadow bank word
                   at TAP_ADDR
READ               copies the shadow bank word at TAP_ADDR into TAP_STAGE0
                   to TAP_STAGE7
=================  ==========================================================

The STATUS flags are kept in the ``core_clk`` domain. A read of STATUS whose
address is transferred 6 or more ``core_clk`` cycles after a core event (an
order error, the end of a resynchronization, a swap taken or completed, a
saturated block, or PRIMED set) returns the new value.

Saturation status
-----------------

A sample saturates when its sum, rounded once at bit 10, lies outside -32768
to 32767 (see Filter above). A sum from 32767.5 up therefore saturates, and
one from -32768.5 to just below -32768 does not, since it rounds to -32768.
SATURATED is set at the first such sample and stays set until you write
CLEAR_ERROR or the core domain is reset. SAT_CHAIN gives the chain of the
first block with a saturated sample since SATURATED was last clear.

The flags follow the blocks as they are computed, and not the output stream.
Blocks are computed chain by chain, chain 0 to chain 15 of each round, while
the stream interleaves the chains row by row, so with chain 7 saturating at
row 2 and chain 3 at row 20 of one round, SAT_CHAIN reads 3. A block is
computed about 1,440 cycles before its beats leave the block (at 7 beats in 10
cycles), so the flags can be set before the beats that saturated are seen at
the output. The blocks that the sequencer still computes after an order error
count too, although their beats never leave the block.

The flags are read through the same path as ORDER_ERROR, with the same delay
(section Registers).

Releases 1.0 to 1.3 give version 1 in ID. Version 1 has neither field, and
STATUS[31:5] read 0 there. Release 1.4 added the status as a change in metal,
and release 2.0 holds it in the RTL with the same function. Both give
version 2, and nothing else at the ports differs between them.

Tap banks and swap
------------------

There are two tap banks, TB0 and TB1. One is active and is read by the
filter, and the other is the shadow, which software writes and reads through
the staging registers. A bank word holds taps 0 to 7 of one chain and one gain
state. Only taps below TAPS are used.

To load the shadow bank, you write the eight staging registers, TAP_ADDR, and
then TAP_COMMAND with WRITE. The write response of TAP_COMMAND comes once the
word is in the shadow bank. A READ command fills the staging registers from the
shadow bank, and its write response comes once they hold the word.

A swap is requested by writing SWAP. SWAP_PENDING is then set. The swap is
taken at the next chain 0 beat that carries ``in_slot_start`` and is accepted
while the input is in step. A slot start beat taken in the cycle in which the
write response of the request is first offered, or later, takes the swap, and
one taken earlier does not. From that beat on ACTIVE_BANK is the other bank,
and every block that begins at or after it uses the new bank, while every
earlier block uses the old one. The banks therefore change exactly at the first
output beat of the slot. SWAP_PENDING stays set until the first tap read from
the new bank, which follows the last read of the old bank, 552 or 553 cycles
after the slot start beat at 7 beats in 10 cycles. An order error drops only
the round being written, so SWAP_PENDING then stays set until every block of
the earlier rounds that uses the old bank has read its taps, and a taken swap
completes at once when no such block is left. A core reset drops every block,
so a taken swap completes at once and SWAP_PENDING clears. A requested swap
that has not been taken yet stays requested.

Both banks are undefined after power-on. They keep their contents through
every reset, because the macros have no reset and the block makes no access
to them in reset, except for a word that a tap command in flight at a
register reset may write (section Requests that meet). A scan shift clocks
every macro while its controls shift, so both banks are undefined after it,
as after power-on. After both resets TB0 is active and TB1 is the shadow. You
must load the shadow bank and request a swap before the first slot, and the
swap is then taken at the slot start that ends the first resynchronization.

Requests that meet
------------------

The AXI slave serves one transaction at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and ``s_axi_awready`` and
``s_axi_wready`` are then high together for one ``cfg_clk`` cycle. No further
request is taken until the response has been accepted.

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
a read and a write offered in the same cycle,   the write is served first, and
to the same register or to different ones       the read returns the value
                                                after the write
a read that waits behind a write                a write offered as the slave
                                                becomes idle is served first
                                                again, so the read waits for
                                                as long as writes keep coming
TAP_COMMAND while a tap command is in flight    cannot happen: the second
                                                write waits for the response
                                                of the first
TAP_COMMAND while SWAP_PENDING is set           SLVERR, nothing is done
TAP_COMMAND with both WRITE and READ set        SLVERR, nothing is done
TAP_COMMAND while the core domain is in reset   SLVERR, nothing is done
a tap command in flight when the core reset     either is done and answered
arrives                                         OKAY, if the core took it
                                                before its logic took reset,
                                                or does nothing and is
                                                answered SLVERR
a tap command in flight when the cfg reset      the response is lost with the
arrives                                         reset. The shadow word may or
                                                may not have been written
SWAP while SWAP_PENDING is set                  SLVERR, nothing is done (also
                                                CLEAR_ERROR in the same write)
SWAP or CLEAR_ERROR while the core domain is    OKAY. SWAP stays requested,
in reset                                        since the swap state is kept
                                                through a core reset, and
                                                ORDER_ERROR is cleared by the
                                                reset in any case
SWAP in the cycle of a slot start beat          taken at that beat only if the
                                                rule of the swap above allows
CLEAR_ERROR in the cycle of an order error      the error wins and ORDER_ERROR
                                                stays set
CLEAR_ERROR in the cycle in which a computed    the saturation wins: SATURATED
block saturates                                 stays set and SAT_CHAIN gives
                                                that block's chain
CLEAR_ERROR while SATURATED is clear            nothing changes but ORDER_ERROR
a saturated block computed after an order       counts as any other block
error
a core reset with blocks still to compute       SATURATED and SAT_CHAIN clear, and
                                                the discarded blocks are never
                                                computed
a cfg reset alone                               SATURATED and SAT_CHAIN are kept
a write to ID or STATUS                         SLVERR, nothing is done
an address outside the map                      SLVERR, reads return 0
``in_valid`` during a core reset                ``in_ready`` is low and no beat
                                                is taken
``in_valid`` during resynchronization           taken and discarded
``out_ready`` low                               the beat is held, and
                                                ``in_ready`` falls within a few
                                                cycles and rises as section
                                                Input stream gives
an access in the first cycle after a reset      waits: ``in_ready`` and the AXI
ends                                            ready outputs rise only once
                                                the logic behind them has left
                                                reset
==============================================  ===============================

Response timing
^^^^^^^^^^^^^^^

The slave raises its ready outputs for one ``cfg_clk`` cycle from the edge
after the first one at which it sees your request, so an address is
transferred at the second ``cfg_clk`` edge at which you offer it. The slave
sees no request while it serves a transaction or is in reset. A request that
you offer while it is busy is therefore transferred at the second
``cfg_clk`` edge after the response transfer, and one offered during a
register reset at most 20 ``core_clk`` cycles after ``cfg_rst_n`` rises. With
``s_axi_bready`` and ``s_axi_rready`` held high, the response is transferred
at the ``cfg_clk`` edge that the table gives, counted from the edge of the
address transfer. A response held by a low ready waits until it is taken.

================================================  ===================
Transaction                                       Response at edge
================================================  ===================
a read of any address, OKAY or SLVERR             1
a write of TAP_ADDR or of a staging register, a   1
write without a command bit, CLEAR_ERROR alone,
and every write answered SLVERR at once (ID,
STATUS, outside the map, WRITE with READ)
TAP_COMMAND with WRITE or READ, done              4
TAP_COMMAND with WRITE or READ, refused           3
(SWAP_PENDING or a core reset)
CONTROL with SWAP, OKAY or SLVERR                 3
================================================  ===================

The RTL and the routed netlist give these figures alike, in every handshake
of the testbench's ``axi`` and ``workload`` runs (see the Thirlmere-CCF
specification, section Units).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each must be
held low for at least 16 ``core_clk`` cycles, with ``core_clk`` running. Each
is synchronized inside the block by two flops, and the logic then resets
synchronously. Counting the first rising edge of ``core_clk`` at which a reset
input is low as edge 1 (the synchronizer may add one edge), the ports behave as
follows.

=====================================  ========================================
Event                                  Edge
=====================================  ========================================
last beat taken on either stream       4, after which ``in_ready`` and
after ``core_rst_n`` falls             ``out_valid`` are low
core logic takes reset                 6
last AXI transfer after                the first ``cfg_clk`` rising edge at or
``cfg_rst_n`` falls                    after edge 3, after which the ready and
                                       valid outputs are low
register logic takes reset             the first ``cfg_clk`` rising edge at or
                                       after edge 7
=====================================  ========================================

A register reset ends every AXI transaction in flight, so a transaction taken
up to the last AXI transfer and not yet answered loses its response. The AXI
master must therefore be reset with ``cfg_rst_n``.

========================  =====================================================
Reset                     Effect
========================  =====================================================
core alone                ``in_ready`` falls at least one cycle before the
                          core logic takes reset. The input resynchronizes, the
                          output falls silent, and due output beats are lost.
                          ORDER_ERROR, SATURATED and SAT_CHAIN clear.
                          ACTIVE_BANK and a requested swap are kept, and a
                          taken swap completes. The registers keep their
                          values, and ``cfg_clk`` keeps running.
cfg alone                 The AXI ready outputs fall at least one ``cfg_clk``
                          cycle before the register logic takes reset, and rise
                          only after it has left reset. TAP_ADDR and the
                          staging registers clear. The stream and the banks
                          are not touched, and STATUS keeps every flag,
                          except that a CONTROL write whose response the
                          reset cuts off may or may not have taken effect.
both                      As both of the above. ``cfg_clk`` stops while both
                          are asserted, after the register logic has taken
                          reset. ACTIVE_BANK returns to TB0 and SWAP_PENDING
                          clears. When both are released on one edge the
                          register reset is held until two ``cfg_clk`` rising
                          edges have passed, so the register side is reset in
                          every order of release.
========================  =====================================================
