Mutant 90 of the mutation run
=============================

Sign-off's mutation run passes its bars with one survivor, as in the earlier
runs::

    PASS  mutants      2 of 2 items passed, 230 s
            note: survivor 90 (control): rtl/ccf_input.sv:254: u_input.hold_load stuck at 1 as the condition of 'if (hold_load) begin', in the logic of u_input.hold_index

The testbench guide argued that the mutant is equivalent. This record gives
the proof.

The mutant
----------

Sign-off reads the RTL flattened, with assertions left out, draws its mutants
from each expression's text and lists them by number (``mutants/mutants.csv``
of the run). It writes one netlist that holds every
mutant behind a select bit, and a run's ``+signoff_mutant=N`` turns on
mutant N. In that netlist mutant 90 is an OR of its select bit into the select
of the multiplexer in front of ``hold_index``, so the register takes
``write_index`` in every cycle. The other registers of the same ``if`` keep
their load condition.

``tests/cases/mutants/hold_index_load_stuck1.patch`` makes the same change in
the source: ``hold_index`` moves to an ``always_ff`` of its own with no
condition. The mutation run with the corrected testbench (``make mutants``)
drew the same mutant under the same number, and it survived all twelve runs.

Argument
--------

``hold_index`` is read in one place, the choice of ``round_index`` when a
held round's last beat leaves the hold register. The mutant differs there
only if a beat is taken while that last beat waits. A last beat waits only
while a history read of the round before it uses its buffer, and that round
is then still marked written. The input guard keeps ``in_ready`` low from
position 510 while the other buffer set holds an unread round, so no beat
follows the last one until the hold has ended.

Proof
-----

``make hold_index_proof`` builds a miter of the whole block (``ccf``) with a
second, mutated input unit beside its own. The mutated unit takes every input
from the nets that feed the block's unit, which is sound for as long as the
two agree, and the miter asserts that the two give the same outputs, the same
pins on all eight buffers and the same state apart from ``hold_index``. The
port registers, the input unit and the sequencer are the RTL. The clock and
reset unit, the register side, the tap banks, the output side, the window,
the lanes and the rounding are cut, so each of their outputs takes any value
in every cycle. That covers whatever they really do, including ``in_ready``
held low by the output side.

Each flop starts at any value, the same in both units, with the core reset in
the first cycle. The interface requires that power-on reset, and the
testbench applies it in every run. No other assumption is made. The gated
clocks are tied to ``core_clk``, so the registers behind them load in every
cycle. That covers the gated loads, since the port registers are read only
with a taken beat and the data registers reach no control signal.

The proof is a k-induction to depth 6 (depth 4 is the least that passes),
with these invariants, which are proved with the result:

* the sequencer's next block follows its current one, and a block has at most
  36 cycles
* the round that the sequencer reads, or has half read, stays marked written
* a round is reported written only once the input has moved to the next round
* the buffer set of the round being written holds no unread round once the
  round has begun
* while a round's last beat is in the write or hold register, the input is at
  position 0 of the next round, that round's set is free, and while it is held
  no beat is in the port register and both units hold the same ``hold_index``
  as ``write_index``

::

    prove_hold_index: k-induction to depth 6
        summary: engine_0 (smtbmc yices) returned pass for basecase
        summary: engine_0 (smtbmc yices) returned pass for induction
        summary: successful proof by k-induction.
        DONE (PASS, rc=0)
    prove_hold_index: PASS, the mutant is equivalent (3 s)

Other attempts
--------------

===========================================  ==============================================
Attempt                                      Result
===========================================  ==============================================
equivalence tool, mutated netlist against    no answer (exit 2): the data input of
the clean RTL, 300 s                         ``hold_index`` differs, no relation found
the same with both resets named, 20 cycles,  no answer (exit 2) after 704 s
900 s
the same, with registers that no reset sets  no answer (exit 2), the 900 s budget ran out
chosen after the reset
property-directed reachability on the        no result at frame 416 after 445 s, stopped
miter without invariants, gated clocks
kept
the same with the gated clocks tied          no result at frame 267 after 55 s of search
                                             (4 minutes), stopped
k-induction with the invariants, depth 2     no proof (induction step fails)
and 3
===========================================  ==============================================

The equivalence tool pairs registers by name and sees the mutation itself. It
would need the sequencer's state many cycles back to show that the difference
never reaches an output (the guide in ``tools/`` gives its output). The search
without invariants has to learn the counters of the input and the sequencer
one value at a time.

Checks of the check
-------------------

=================================================  ==============================================
Input                                              Result
=================================================  ==============================================
``slot_beat_take_stuck1.patch``, a mutant that     FAIL, counterexample in the base case at step 1
is not equivalent
``hold_index_load_stuck0.patch``, the same         FAIL, no proof: the induction step fails on the
register never loaded, which is not equivalent     invariant of the held last beat
no patch at the given path                         script FAIL before the proof
=================================================  ==============================================

Not checked
-----------

The proof is made on the RTL with the other units free, so it holds for any
behaviour of them. It does not cover scan shift, and it starts after a core
reset. No bench run holds a round's last beat, and the first output guard
appears to make that hold unreachable in the block. In a probe (a copy of the
testbench, not kept) that sent five bursts of two rounds at full rate after an
idle time, the last beats of the two rounds came 622 to 625 cycles apart,
against about 546 cycles to the end of the history reads of the first. That
path is therefore covered by no simulation.
