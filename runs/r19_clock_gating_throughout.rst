Clock gating throughout
=======================

Release 1.0 gated 5,596 of its 6,855 flops. A further 1,001 flops kept a
load enable as a select in front of the flop, none of the 14 SRAM clock pins
was gated, and the macros' Liberty charges 1.345 pJ on every clock edge, so
the SRAMs drew 55.0 of the block's 78.0 mW at the workload. The RTL
simulation also took ``core_clk`` values into the register side one
``cfg_clk`` edge earlier than the layout, because ``cfg_clk`` was the output
of the divider flop (run record "AXI response cycles on the routed
netlist"). Release 1.1 changes the clock structure once for both. This
record follows the change from the RTL to the sign-off of the layout that
the release rebuilt.

Changes
-------

``cfg_clk`` now comes from a clock gate on ``core_clk`` enabled by
``cfg_edge``, with ``test_mode`` on its test enable, in place of the divider
buffer and the test clock mux. Every register group with a load enable and 4
or more flops stands behind a gate whose enable is its load condition ORed
with its resets and clears, and each SRAM wrapper gates its macro's clock
with ``ce``. The threshold of 4 flops is derived in the specification
(section Clock gating) from 1.0's power run. The gain and tag store, 32
entries of 3 flops, takes one gate on ``row0_valid``.

The constraints generate ``cfg_clk`` on the gate's output with edges 1, 2 and
5 of ``core_clk``, and the ``cfg_close`` multicycle stays. In the layout the
AXI4-Lite and test pins moved to the stretch of their edges that faces rows,
and every input that the block reads, ``core_clk`` aside, drives a buffer on
the nearest row. The clock tree hook builds the gated branches deepest first,
places each SRAM gate on the row nearest its macro's clock pin and the
divider beside the ``cfg_clk`` gate.

Six runs of the flow led to the released layout:

===  ==============================================  =========================================
Run  Change                                          What it showed
===  ==============================================  =========================================
1    ``cfg_clk`` gate and SRAM gates only, old pins  ``cfg_clk`` sinks at 401 to 405 ps at the
                                                     tree stage against 267 to 304 ps for the
                                                     core: the tree builder stopped at the
                                                     generated clock's source and clocked the
                                                     gate as a plain sink
2    ``cfg_clk`` left out of the constraints while   ``cfg_clk`` 279 to 286 ps, core 278 to
     the tree is built                               298 ps at the tree stage
3    every gate, one tree call for all branches      ``cfg_clk`` skew 59.9 ps after routing:
                                                     the register side's own gates, built in
                                                     the same call as the ``cfg_clk`` gate,
                                                     were not balanced against its free flops
4    branches built deepest first, pins facing       skew 33.6 ps across both clocks; sign-off
     rows, input buffers                             failed on the slew of ``test_mode``'s
                                                     net (333.8 ps against 320 ps), which the
                                                     flow held by case analysis and so never
                                                     repaired
5    ``test_mode`` free in the flow as ``scan_en``   sign-off clean but for the RTL check,
     is                                              which stopped on the staging registers
                                                     read as a memory with several write
                                                     clocks
6    staging registers and bank addresses as         sign-off passed every check but the
     packed arrays                                   record
===  ==============================================  =========================================

Run 6 is the layout of the release. Its figures were recorded anew, since
they had moved from 1.0's.

Results
-------

Figures from sign-off's run on the layout of run 6 (power at TT on the
workload, timing extracted with 5% OCV), the project's clock, gating and
floorplan reports on the same layout, and 1.0's release run:

==================================  =========================  =========================
Figure                              1.0                        1.1
==================================  =========================  =========================
power at the workload               78.0 mW                    28.6 mW, 70.6 mW with 3 mW
                                                               added to each macro
SRAMs (estimate)                    55.0 mW                    8.3 mW
clock tree                          4.55 mW                    3.70 mW
sequential                          8.16 mW                    6.60 mW
combinational                       10.25 mW                   10.02 mW
flops behind a gate                 5,596 of 6,855, 30 gates   6,535 of 6,855, 86 gates
SRAM clock pins gated               0 of 14                    14 of 14
setup, ``func`` at SS               +50.1 ps                   +40.6 ps
hold, ``func`` at FF                +13.5 ps                   +12.8 ps
hold, shift                         +8.9 ps at TT              +12.8 ps at FF
``core_clk`` insertion, skew        283.9 ps, 48.7 ps          289.0 ps, 40.5 ps
``cfg_clk`` insertion, skew         284.4 ps, 2.6 ps           288.2 ps, 23.0 ps
skew across both clocks             not reported               40.5 ps
static drop VDD, VSS                1.56%, 1.85%               1.43%, 1.57% with the
                                                               addition
first cell of an input pin          up to 211 µm               up to 3.0 µm (46 µm for the
                                                               resets)
view check findings                 5, four inputs with a far  2, three AXI4-Lite inputs
                                    first cell                 read worse by the model
AXI response cycles, RTL against    2,530 and 3,851            all at the same cycle
the routed netlist                  handshakes moved
==================================  =========================  =========================

The SRAM power follows the accesses: an input buffer draws 0.54 to 0.59 mW,
an output buffer 0.82 to 0.89 mW and a tap bank 0.16 to 0.19 mW. The 42 mW
added for the drop (review finding R-17) more than doubles the
block's power in the IR run and still leaves both rails under 1.6%.

The clock report lists the divider among the core sinks (264.1 ps) and the
``cfg_clk`` gate's clock pin at 137.7 ps, ahead of its sinks by the branch
behind it, which the gate's hold check needs (R-20). Over the 715 register
pairs from ``core_clk`` into ``cfg_clk`` the launching clock arrives at most
9.0 ps after the capturing one and 26.7 ps before it, and over the 413 pairs
the other way 33.7 and 19.4 ps.

::

    clock        sinks   earliest     latest       mean       skew
    core_clk      6585      248.5      289.0      268.0       40.5
    cfg_clk        284      265.2      288.2      280.8       23.0
    both          6869      248.5      289.0      268.6       40.5
    gating_report: PASS 6535 of 6855 flops behind 86 clock gates, 14 of 14 SRAM clock pins gated, every clock pin traced
    gating_report: power: block 28.567 mW, flops 6.596 mW, clock tree and gates 3.702 mW, cfg_clk gate 0.003 mW
    check_floorplan: PASS input first cells: 145 input pins, 0 with a first cell beyond the nearest row plus 2.0 um, farthest 46.45 um (core_rst_n)

Setup lost 9.5 ps. The worst path now runs inside lane 0, from a stage 5 to
a stage 6 register of the carry-propagate sum, whose two gated branches
differ by 20 ps with the capture earlier, and a hold buffer of 28 ps sits on
the same endpoint. In 1.0 the register-to-register paths began at +69.3 ps.
The limit is met, and no further repair was tried in this release.

Equivalence and tests
---------------------

``make gate_equivalence`` proves the RTL of 1.1 equal to the RTL of the 1.0
freeze (``bec4ac4``) in the functional mode, with every clock gate read as a
load enable and 1.0's divided clock as an enable on ``core_clk``: 6,867
register bits matched by name and compared register by register by the
equivalence tool (tools page). It fails on a gate enable without its reset
(R-19, the planted fault ``stage_gate_no_reset``), a wrong loaded value, an
SRAM gate on the write enable, a ``cfg_clk`` gate of the wrong phase, a
latch, an unknown cell, a renamed register and a missing commit.

The locked testbench passes on the RTL and on the routed netlist, the
all-unknown start runs pass (12 of 12 on each), the latency table is the same
on both, and ``make axi_cycles`` finds every handshake of the ``axi`` and
``workload`` runs at the same cycle (a tap WRITE after 8 cycles on both).
Sign-off's mutation run left two survivors in the register side, a read
offered beside a write address without its data and a staging write whose
strobe leaves byte lane 1 off. The register side bench (``tests/regs_tb.sv``,
run as an extra bench) catches both, and the mutation run then caught 30 of
30 and 20 of 20. Mutant 90 of 1.0 is proved again (``make hold_index_proof``)
on the RTL of the 1.0 freeze, and the same mutant carried to the 1.1 RTL is
proved equal to it there.

View check
----------

The check passes every group within 3.1 ps but the hold of three AXI4-Lite
inputs, which the models read worse than flat timing: ``s_axi_awvalid`` and
``s_axi_wvalid`` by 12.1 ps at SS and 7.0 ps at FF, ``s_axi_bready`` by 5.9
and 3.2 ps. The four inputs of 1.0 with a far first cell now agree within
1 ps. The paths were traced in both sessions (``CCF_TRACE``). On the path
from ``s_axi_awvalid`` to ``u_regs/write_ready``, the model session times
the AO32x1 that drives the flop, whose A2 and A3 share one net, at 19.2 ps
and the input buffer at 16.7 ps, where flat timing gives 30.3 and 20.8 ps.
The flat session's reconvergence credit (25.0 ps) is the one that the check
gives the view, so the difference lies in the cells' delays. Synthesis gives
7,592 cells with two inputs on one net, 6,804 of them AO32x1 with A2 and A3
tied. In a trial with AO32x1 barred in synthesis the worst port still read
5.9 ps worse, through another cell, so that was not kept. The models are the
pessimistic side for hold. ``check_views`` stays in ``signoff/pending`` with
these figures.

Not run
-------

No TT timing model is written. The DRC deck ran on 62 of the 308 windows, as
sign-off draws them. The SRAM power and the IR drop rest on typical-only
macro views and are estimates.
