Clock gating report
===================

The requirements ask for clock gating throughout, but no report showed how
much of the block the gates cover. A new project script reads the routed
netlist, follows the clock pin of every flop and SRAM back through the clock
tree to a clock gate or to the clock root, and counts the gated and ungated
flops of each unit. ``make gating_report`` ran on the layout of commit
``a3b7fe3`` (the netlist of ``bec4ac4``), with the power of each instance from
the power run of the sign-off on the same layout, at the typical corner and
the workload's activity. The script took 2.6 s.

Every one of the 6,869 clock pins was traced. Each of the 30 gates drives
flops and takes ``scan_en`` on its test enable, no flop sees an inverted clock,
and the ``cfg_clk`` mux was found between the divider flop and ``core_clk``.
Of the 6,855 flops, 5,596 (81.6%) sit behind a gate, and every unit that the
specification gives an enable has gated flops:

::

    Unit         Clock            Enable                                Gated  Ungated  Gates  Gated mW Ungated mW
    u_taps       core_clk         -                                         0      511      0     0.000      1.355
    u_window     core_clk         win_shift                               288        1      1     0.804      0.003
    u_lane0      core_clk         load_armed, word_valid, stage_valid    2350        8     10     3.703      0.031
    total                                                                5596     1259     30     9.135      3.054
    Macros: 14 clock pins traced, 0 behind a clock gate, clock tree share 0.514 mW
    gating_report: power: block 77.972 mW, flops 8.164 mW, clock tree and gates 4.538 mW, cfg_clk source 0.034 mW
    gating_report: PASS 5596 of 6855 flops behind 30 clock gates, every clock pin traced

===============  =====  =======  =====  ===========  =============
Unit             Gated  Ungated  Gates  Gated (mW)   Ungated (mW)
===============  =====  =======  =====  ===========  =============
(top)            71     2        1      0.152        0.006
``u_clocks``     0      24       0      0            0.071
``u_regs``       0      284      0      0            0.383
``u_input``      128    61       2      0.190        0.165
``u_sequencer``  0      281      0      0            0.757
``u_taps``       0      511      0      0            1.355
``u_window``     288    1        1      0.804        0.003
``u_lane0``      2350   8        10     3.703        0.031
``u_lane1``      2350   8        10     3.774        0.027
``u_round``      64     0        1      0.207        0
``u_output``     345    79       5      0.306        0.256
total            5596   1259     30     9.135        3.054
===============  =====  =======  =====  ===========  =============

The power of a flop is its own power plus its share of the clock tree, in
which each buffer's and gate's power is split equally among the sinks below
it. Flops and their tree draw 12.7 mW of the block's 78.0 mW, and the SRAMs'
share of the tree is 0.51 mW.

Synthesis kept an enable, as a select in front of the flop, on 1,001 of the
1,259 ungated flops. They draw 2.29 mW at the workload. The largest groups are
the next-tap register (``u_taps/next_taps``, 288 flops, 0.76 mW), loaded once
in each block, and the capture of a shadow read (``u_taps/tap_rdata``, 192
flops, 0.51 mW). The RTL is frozen, so these stay as they are, and the
specification lists them as open items under Clock gating.

The check was seen to fail on a copy of the netlist in which the GCLK output
of ``u_input/u_write_gate/u_cell`` was renamed to a new net, so that the 64
write register flops lost their clock:

::

    gating_report: FAIL the clock of 64 flops cannot be traced, first u_input/write_data[0]$_DFF_P_: net _08153_ has no driver
    gating_report: FAIL clock gate u_input/u_write_gate/u_cell drives nothing from GCLK

It also failed, as it should, on a missing netlist, a line that cannot be
parsed, a connection by position, a netlist without flops or without gates,
the ``u_round`` gate replaced by a buffer (a gated unit with no gated flop),
an inverter behind a gate, a gate whose test enable comes from logic, and a
power file with a wrong header or a missing row.

The report does not measure how often each enable is high, so the power of an
ungated group bounds what a gate could save rather than giving the saving.
The list of ungated registers with an enable rests on the names that
synthesis gives its enable flops, so an enable that synthesis merged into the
logic is not listed. The power figures are at the typical corner only, and
the SRAM power in the block's total is an estimate from a typical-only model.
