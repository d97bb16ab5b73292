RTL freeze and the recorded sign-off
====================================

Two new testbench sweeps were written for the mutants that survived the
sign-off runs on commit ``00e0e86``. The first tap sweep of ``gains`` catches
the mutant that marks a discarded tap word ready. The restart sweep of
``errors`` failed on the RTL itself (commit ``c2d6cc3``):

::

    input hold register overflow: a second write met a waiting write   (cycle 21,917)

A slot start taken in the cycle after a wrong chain beat can reach the input
buffer in which the last beat before the error still waits for history reads,
because the round number runs on through a resynchronization. The hold
register kept the discarded write and dropped the new stream's first beat.
The new write now takes the waiting one's place (commit ``bec4ac4``, finding
T-1 of the review table), and the RTL is frozen there. The remaining survivor,
mutant 90, is argued to be equivalent in the test plan.

The RTL change added 31 synthesized cells, which moved the outline from
219.51 to 219.56 µm wide at 62% utilization. The flow was rerun from synthesis
and the whole sign-off ran twice on the layout of ``bec4ac4``, first with
``--record``, which wrote ``runs/signoff.csv``, and then again against it.

=================================  ====================  ======================
Figure                             commit ``00e0e86``    commit ``bec4ac4``
=================================  ====================  ======================
setup slack, func, SS / TT / FF    +42.2 / +137.7        +50.1 / +133.8
                                   / +180.7 ps           / +176.6 ps
hold slack, func, SS / TT / FF     +25.6 / +14.0 / +8.8  +23.9 / +20.4 / +13.5
hold slack, shift, SS / TT / FF    +24.7 / +13.7 / +8.9  +9.8 / +8.9 / +11.0
TNS, every mode and corner         0                     0
core_clk insertion, skew           285.8, 48.8 ps        283.9, 48.7 ps
cfg_clk insertion, skew            273.7, 2.5 ps         284.4, 2.6 ps
divider clock pin                  34.5 ps               34.7 ps
static IR drop, VDD / VSS          1.65% / 1.99%         1.56% / 1.85%
power at the workload              78.1 mW               78.0 mW
surviving mutants                  3                     1
synthesized cells                  40,114                40,145
die                                219.51 x 137.43 um    219.56 x 137.43 um
=================================  ====================  ======================

Clock figures come from the project clock report at SS, the others from the
sign-off report. The worst hold in shift is now at the AXI write data inputs,
whose port budgets the shift mode sets at 0 ns minimum. Global routing ends
with 11 gcell edges over the adjusted capacity, all with free tracks, and
detailed routing has no violation. The DRC deck ran on 62 of the die's 308
windows.

Excerpt of the second run's report:

::

    PASS  slack        36 of 36 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  rtl          6 of 6 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  routing      6 of 6 items passed, 364 s
    PASS  ir           2 of 2 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  clocks       13 of 13 items passed, 652 s
    PASS  drc          3 of 3 items passed, 735 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ccf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    note: survivor 90 (control): rtl/ccf_input.sv:254: u_input.hold_load stuck at 1
          as the condition of 'if (hold_load) begin', in the logic of u_input.hold_index

Excerpt of the project clock report (``make clock_report``) on the same layout:

::

    clock        sinks   earliest     latest       mean       skew
    core_clk      6584      235.2      283.9      272.0       48.7
      earliest u_output/u_ob1/u_macro/clk
      latest   u_lane1/g_group[0].u_tree/g_edge3[38].g_flop.held$_DFF_P_/CLK
    cfg_clk        284      281.8      284.4      283.3        2.6
      earliest u_regs/read_word[16]$_DFFE_PP_/CLK
      latest   u_regs/stage[7][9]$_DFFE_PP_/CLK
    divider    u_clocks/div_q$_DFF_P_/CLK 34.7 ps
    clock_report: PASS
