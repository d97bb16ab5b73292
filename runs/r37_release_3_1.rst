Release 3.1
===========

Release 3.1 mends three faults of the RTL at order errors, gives the true
reason for one timing exception of the layout flow's constraints, and lays
out both layouts again from the mended RTL. Both are signed off at 1.41 GHz
and 1.6 GHz. The outlines, pins, macros, clocks, modes and figures of each
layout are 3.0's.

Release runs
------------

A clean clone of ``cc66adf`` beside the locked files, with an empty build
folder and an empty ``HOME``, made the release:

::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_RUN_FLAGS=--record
    # fast-forwarded to the commit of the rows that --record wrote
    signoff run signoff/ccf.toml --release --out build/signoff/release_ccf
    signoff run signoff/ccf_1g6.toml --release --out build/signoff/release_ccf_1g6
    signoff run signoff/ccf_compact.toml --release --out build/signoff/release_ccf_compact
    signoff run signoff/ccf_compact_1g6.toml --release --out build/signoff/release_ccf_compact_1g6

``make signoff`` built both layouts and their views side by side and ran
all four configurations in 84 minutes: SIGNOFF PASS under
``signoff/ccf.toml`` (30 passed, faults 23 of 23), ``signoff/ccf_1g6.toml``
(29 passed), ``signoff/ccf_compact.toml`` (30 passed, faults 13 of 13) and
``signoff/ccf_compact_1g6.toml`` (29 passed), both equivalence proofs, and
the project scripts (standard 10, 6 and 6 passed, compact 7, 6 and 6, 0
failed). ``--record`` wrote the four configurations' rows of
``runs/signoff.csv`` (commit ``8472a97``), and ``--release`` then passed on
each configuration (ccf 31 passed, ccf_1g6 30, ccf_compact 31,
ccf_compact_1g6 30; the record check compared each with its rows).
At ``--release`` the locked bench alone caught 18 of the 20 control mutants
under each 709 ps configuration, the same two survivors as in 2.0 and 3.0,
which the register bench catches in the ``make signoff`` runs.

The last lines of the four ``--release`` runs:

::

    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ccf_1g6: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ccf_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ccf_compact_1g6: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF and netlist of both layouts in the clone are byte for byte
those of the working build from which the committed views, pictures and
tables were made. Local CI (``.ci/run``, empty ``HOME``) passed on a clean
clone of ``cc66adf`` in 106 minutes, beside the release run.

==========================  ==================  ==================  ==================  ==================
Figure                      standard, 3.0       standard, 3.1       compact, 3.0        compact, 3.1
==========================  ==================  ==================  ==================  ==================
setup at SS, 709 / 625 ps   +110.1 / +26.1 ps   +113.8 / +29.8 ps   +105.6 / +21.6 ps   +117.0 / +33.0 ps
hold at FF                  +14.6 ps            +14.4 ps            +14.4 ps            +14.3 ps
hold buffers                2,696               3,203               2,803               3,066
core_clk skew at SS         19.5 ps             49.5 ps             21.4 ps             40.0 ps
cells after synthesis       40,054              40,049              40,054              40,049
cell area                   7,420.1 um2         7,366.8 um2         7,302.6 um2         7,283.6 um2
SLVT share                  18.4%               16.8%               16.4%               16.7%
power, 709 / 625 ps         28.50 / 32.06 mW    28.01 / 31.50 mW    27.81 / 31.28 mW    27.89 / 31.36 mW
IR drop, worst rail         1.58 / 1.79%        1.48 / 1.67%        2.35 / 2.67%        2.34 / 2.65%
==========================  ==================  ==================  ==================  ==================

Power is without the 3.0 or 3.4 mW added to each macro.

The faults and their mends
--------------------------

Each fault came from a legal sequence of port inputs around an order error.

Old bank released too early. At an order error the sequencer pulsed
``seq_abort`` as soon as the next block's taps were requested or ready,
although blocks 1 to 15 of the complete round still had to read theirs from
the old bank. ``ccf_taps`` then cleared ``draining``, SWAP_PENDING fell a few
cycles after the error, and tap commands were taken on the old bank, which
had become the shadow. A command that met one of the sequencer's reads lost
to it but was still answered OKAY: a WRITE was dropped, or a READ captured
the sequencer's word. ``old_tap_work`` now holds the release until
``next_chain`` is 0 and ``next_round`` equals the input's ``write_round``,
that is until every block of the rounds before the round being written has
started, and a block starts only with its taps read. With no such block the
swap completes at once, as before. ``ccf_taps`` asserts that a command never
meets an active read.

Read-out step at a resynchronization. ``read_chain_load`` and
``read_row_load`` were masked with ``~resync``, and ``read_round`` did not
step in that cycle, although a read issued then (``issue`` with reads owed)
was fetched and counted. The read-out read one address twice, and the last
due beat never left. Every issued read now steps the position, and the
restart after the resynchronization waits for a cycle without one, as
before.

Tap word returning as its round is dropped. The discard branch of the tap
word tracking had priority over the word's return. When
``next_taps_valid`` came in the cycle of the discard, ``taps_requested``
stayed set with no read in flight, so no block started again until a core
reset, ``draining`` never saw a read of the new bank, and the read-out later
reached a buffer pair that still held a round from before the first error.
A word that returns in that cycle is now dropped at once.

Directed tests
--------------

``tests/order_tb.sv`` drives the ports alone and runs as a bench of sign-off
beside the register bench, so mutants and coverage count it. TB1 holds unit
taps and TB0 half taps, and every input beat names its stream and beat, so
each output beat is matched to the input beat that it must carry. Each test
was run on the RTL of 3.0, on the mended RTL with one mend taken back at a
time, and on the mended RTL, with ``+period_ns=0.709``:

==============  ========  ==============================================  ================  ================
Test            Cases     RTL of 3.0                                      Own mend taken    Mended RTL
                                                                          back alone
==============  ========  ==============================================  ================  ================
swap_drain      6         FAIL: SWAP_PENDING read 0 from 14 to 83 cycles  FAIL (the taps'   PASS
                          after the swap; commands answered OKAY; a       assertion)
                          WRITE lost, a READ returned the sequencer's
                          word
owed_reads      26        FAIL in 6 cases: beat 53 offered where beat 54  FAIL, 8 errors    PASS
                          belongs
discard_return  16        FAIL in 2 cases: beat 512 of an older stream    FAIL, 16 errors   PASS
                          where beat 0 of the third belongs, then
                          ``in_ready`` low for good and SWAP_PENDING
                          stuck
==============  ========  ==============================================  ================  ================

In each build with one mend taken back, the other two tests passed, so each
test answers its own fault. On the mended RTL the whole bench
(``+test=all``) passed at 709 and 625 ps with 139,048 checks in about 2 s.
With the mend, SWAP_PENDING last read 1 from 531 to 542 cycles after the
swap in swap_drain and first read 0 from 547 to 588 cycles. A probe copy of
the bench (not committed) showed ``resync`` in the cycle of
``next_taps_valid`` with the discard pending in the two failing cases of
discard_return, and in no other case.

The locked bench passed 15 of 15 on the mended RTL before the layout runs.

Equivalence
-----------

``make gate_equivalence`` proves the RTL against release 1.4's function with
its clock gates read as load enables. On the mended RTL it failed, as it
must ("the designs differ", the prover pointing at
``u_sequencer.old_tap_work``). With the mends taken out by
``tests/cases/gating/order_error_mends_out.patch`` it passed (24 s), so the
mends are the RTL's only change of function since 1.4 and 2.0. ``make
equivalence`` proves each final netlist against the mended RTL.

Layout
------

The mended RTL went through the 3.0 flow of both layouts first. Sign-off's
slack at 625 ps on those builds (``--only slack``):

======  ==================================================  ========  ========
Run     Build                                               Setup     Hold
                                                            (ps)      (ps)
======  ==================================================  ========  ========
37a     standard, 3.0's flow                                +23.6     +14.4
37b     compact, 3.0's flow                                 +13.7     +14.3
37c     standard, setup repair on the routed database       +29.8     +14.4
37d     compact, setup repair on the routed database        +33.0     +14.3
======  ==================================================  ========  ========

Run 37b missed the grade's +15 ps target on one endpoint, a lane 1 adder
tree input (the next one had +26.8 ps). A weak XNOR beside the window drove
a 24 um wire to a full adder (144 ps slew, 64 ps), and the capture clock
came 46 ps ahead of the launch:

::

    _70802_/Y      XNOR2xp5_ASAP7_75t_SL   520.7 ps  slew 144.5 ps
    _70803_/CI     FAx1_ASAP7_75t_L        523.7 ps  (x 55.6 um, the XNOR at x 79.8 um)
    slack 13.735 ps

The repair after global routing had closed that path on its estimate, but
the extracted wires of the routed database read it 15 ps worse, and it was
the only endpoint below 14 ps there. ``make hold_gap`` on both layouts gave
the gap between those wires and sign-off after detailed routing: sign-off
read setup up to 7.5 ps better on SRAM inputs (standard) and 5.4 ps on data
inputs (compact), and worse at the median. The routed stage now repairs
setup on the extracted wires, on the failing paths alone and without taking
hold below its 15.5 ps margin, to 23 ps, the target plus that gap. It
changed 34 cells in the standard layout (10 upsized, 4 downsized, 20 to
SLVT) and 11 in the compact one, and the hold padding and the detailed
router then ran as before (24 and 18 endpoints padded, no violation).

Worst paths
-----------

``make worst_paths`` on the four release runs wrote
``runs/r37_worst_paths_LAYOUT_GRADE_tables.rst``. At 625 ps, SS:

==========  ====================================================  ========  ====================
Layout      Worst setup path                                      Slack     Within 50 ps
==========  ====================================================  ========  ====================
standard    ``scan_in[11]`` into a lane 1 tree flop's scan input  +29.8 ps  158 register, 82 port
            (input budget); window into lane 1's tree             +31.7 ps  endpoints
compact     ``out_ready`` into ``out_data[16]`` (input budget);   +33.0 ps  70 register, 6 port
            window into lane 0's tree                             +33.2 ps  endpoints
==========  ====================================================  ========  ====================

No endpoint of either layout lies within 20 ps. Hold at FF is +14.4 ps
(standard) and +14.3 ps (compact) in both modes, on scan hops.

Constraint reason
-----------------

The layout flow's branch of ``constraints/ccf_func.sdc`` cuts every path
from ``test_mode`` and ``scan_en``. Its reason said that both are timed in
the shift mode. Sign-off holds both at 1 there and at 0 in the functional
mode, so no mode times them, and nothing bounds the delay of the
``scan_en`` tree. The comment now gives that reason, and the integration
notes say that the block does not bound the settling time of ``scan_en``.
The cut itself is unchanged.

Documents
---------

The first guard needs 588 cycles, not 585, so it holds to 84.5% of cycles.
The interface states the guard's rule, the swap and status rules after an
order error, a register reset and a scan shift, and the bounds in cycles
that a checker needs. SWAP_PENDING clears 552 or 553 cycles after the slot
start beat at 7 beats in 10, in a directed simulation of the mended RTL at
four cadences (not committed), where a figure of 565 to 568 cycles had been
proposed for the documents.

What was not run or stays open
------------------------------

* Hold buffers: 3,203 in the standard layout and 3,066 in the compact one,
  over the plan's 3,014 (1.3's count), against 2,696 and 2,803 in 3.0. The
  mended netlist placed differently, and the tree below the last tap came
  out with 32.9 ps of skew in the standard layout (17.4 ps for 3.0's netlist
  in the same flow) and 30.3 ps in the compact one (21.8 ps). In the
  standard layout the next-tap register's clock arrives about 13 ps earlier
  than in 3.0 at FF, while the lanes' tap registers keep theirs, and the
  lane data inputs took 376 buffers against 29. Hold, skew (49.5 and 40.0
  ps at SS against 60 ps) and every sign-off limit are met. Balancing that
  branch in the tree hook was not tried; it would need another release
  run.
* DRC: the deck passed in the release draw of each layout (62 of 308 and 59
  of 294 windows) and in seeds 11, 22 and 33 (``signoff run ... --only drc
  --seed N`` on the release layouts), whose windows partly overlap. The
  windows that no draw reached were not run.
* The routed repair's 23 ps rests on gaps measured on runs 37a and 37b; the
  gaps after that repair were not measured again, nor the setup reserves of
  the earlier repairs.
* The directed tests meet each fault's timing in a few cases only (the tap
  word's return in 2 of 16 discard_return cases, the owed reads in 6 of 26
  owed_reads cases), swap_drain polls STATUS about every 48 cycles and
  takes 496 cycles as the earliest allowed clear, and the bench allows
  ``in_ready`` 4 cycles beyond the rule after an order error.
* The three faults were shown by the directed tests and by a probe copy of
  the bench; the locked bench and the register bench did not reach them.
* Everything else that README.rst lists as open for 3.0 stands.
