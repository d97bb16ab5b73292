Thirlmere-CCF design review
===========================

The review of the plan worked concrete cases through the requirements and the
plan and reported each fault that it could show with a failing case. The plan
was then fixed. A second review of the plan found four
more faults in the sequencer, the swap, the resets and the order errors, and
a review of the release 1.1 change found eight in the new clock structure,
the gates and the floorplan. A review of the release 1.2 change found eight
in the south strip, the port cells, the timing models and the margins, and
one miss of the plan since 1.0 in the place of the AXI4-Lite pins. The
tables give the failing case, its severity, the fix and what covers it. The
named runs are testbench runs, and every run compares every output beat with
the reference model.

The review of the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At the 16-chain load the sequencer is idle when chain 0's row 31 beat
       lands, so its block reads IB0 while the row 31 beats of chains 4, 8 and
       12 still have to be written there, which one hold register cannot
       absorb.
     - serious
     - A round starts only once its last beat (chain 15, row 31) is written,
       and N is derived again as 1008.
     - ``workload`` (no stall at 7 beats in 10 cycles), ``saturation``, the
       sequencer's hold bound assertion
   * - DR-2
     - With N = 992, at 7 beats in 10 cycles an output beat follows its input
       beat by 1417 or 1418 cycles, so the latency is not constant in cycles.
     - serious
     - Latency is specified in samples (126 per chain). N = 1008 is a multiple
       of 7 and of 16, so it is also constant in cycles at 7 in 10 and 16 in
       23, and the one-cycle variation at 4096 in 5875 is stated.
     - ``workload`` (latency spread 0 cycles, on RTL and on the routed
       netlist), ``cadence`` (sample latency at the exact rate)
   * - DR-3
     - History reads produce no output, so with valid alone gating the window
       the first outputs of every block mix the previous chain's samples
       into the new chain.
     - serious
     - A word bit for all 36 reads enables the window and stage clock gates,
       an output bit for the 32 main reads qualifies the write, the window
       holds five words, and the tap register has its own load enable.
     - ``workload`` and ``gains`` (back-to-back blocks of different chains and
       taps)
   * - DR-4
     - When both resets rise on one edge the register side sees no
       ``cfg_clk`` edge while in reset, keeps its power-up state and leaves
       ``s_axi_bvalid`` unknown.
     - serious
     - The register reset is stretched until two ``cfg_clk`` rising edges
       have passed with the divider running.
     - ``both_reset``, the four-state check
   * - DR-5
     - After a core reset in mid-round, or a lost beat, beats are filed under
       the wrong chain and no slot start ever lands on row 0, so a requested
       swap is never taken.
     - serious
     - After a core reset, an order error or a slot start off row 0, beats are
       discarded until a chain 0 slot start beat, which restarts round 0 with
       zero history and a primed-again output.
     - ``core_reset`` (random row and chain), ``errors`` (dropped beat)
   * - DR-6
     - Both banks are undefined at power-on, so the first slot filters with
       unknown taps, and a core reset alone would return the bank select to
       TB0 and put freshly loaded taps live in mid-slot.
     - serious
     - Only a reset of both domains clears the bank select and the swap
       state, and a swap requested before the first slot is taken at the slot
       start that ends resynchronization.
     - ``workload`` (swap before traffic, first slot checked), ``core_reset``
       (with a loaded shadow bank)
   * - DR-7
     - An AXI ready register sees the core reset a cycle after the core logic,
       so a shadow write is answered OKAY after its target was reset, and
       ``in_ready`` is still high as the input logic resets.
     - serious
     - Every port closes at least one cycle of its own clock before the logic
       behind it takes reset and opens only after the logic has left it.
     - ``core_reset``, ``cfg_reset``, ``reset_axi`` (a reset in every cycle of
       an AXI write and of a command crossing to the core)
   * - DR-8
     - A divider balanced with the 380 ps core tree is clocked at 320 ps or
       later, and the 200 ps that follow it reach the ``cfg_clk`` sinks at
       about 520 ps against the 450 ps limit.
     - serious
     - The divider takes its clock from the trunk's first tap and is left out
       of ``core_clk``'s skew group, and the hold padding from ``core_clk`` to
       ``cfg_clk`` is budgeted.
     - the project's clock report at SS
   * - DR-9
     - A chain's row 0 beat of the next round arrives before the chain reads
       its taps for the current round, so with one register per chain chains
       2 to 15 take the next round's gain, and the new bank at a swap.
     - minor
     - Gain and bank tag are kept for each chain and round parity.
     - ``gains`` (a gain change on every chain at a round boundary),
       ``workload`` (swap)
   * - DR-10
     - After a swap the old bank is the shadow while older blocks still read
       it, so an AXI shadow access can meet a tap read on the single port.
     - minor
     - Tap commands are answered with SLVERR while SWAP_PENDING is set.
     - ``axi`` (shadow access during a pending swap, taps unchanged)
   * - DR-11
     - The planned arithmetic gives 22,000 to 32,000 lane cells at TAPS = 6
       against 60,000 expected, and a north row with both tap banks (207 µm)
       is wider than the die below about 42,000 cells.
     - minor
     - TAPS is set at the first synthesis, probably at 8, and the planned size
       corrected if still off. TB0 and TB1 are split between the rows (about
       185 µm each). The cell ceiling stays at twice the planned size, and the
       machine's limit of about 110,000 cells is stated.
     - the first synthesis run record, the floorplan check
   * - DR-12
     - The macro Liberty already gives 3.8 mW per macro, so adding the assumed
       3 mW per macro counts about 6.8 mW.
     - minor
     - No macro power is added, and the Liberty figure (an estimate) stands.
     - the power and IR report

A second review of the plan
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-13
     - If the input pauses between rounds, block 0's tap word is read during
       the previous round's last block, before the round's first beat has
       given its gain and bank.
     - serious
     - Block 0's tap read waits until the round's chain 0 row 0 beat has been
       taken.
     - ``gains``
   * - R-14
     - A core reset or resynchronization just after a swap drops the blocks
       that would have ended the drain, so SWAP_PENDING stays set and tap
       commands get SLVERR with no old block left.
     - minor
     - The swap state is split into requested and draining. A core reset
       ends draining, and so does a resynchronization once every block of the
       rounds before the one being written has started. A requested swap
       stays requested.
     - ``swap_reset``, ``order_tb`` ``swap_drain``
   * - R-15
     - With both resets asserted, the divider can stop ``cfg_clk`` while the
       AXI readys are still high, so a write is accepted and never stored.
     - serious
     - The AXI readys close before the register reset, and the divider is
       held only after the register side has taken reset.
     - ``both_reset``, ``reset_axi``, the four-state check
   * - R-16
     - An order error resynchronizes the output at once and withdraws a beat
       that is waiting for ``out_ready``.
     - serious
     - The beats already due (release beat taken) are delivered first, and
       ``in_ready`` stays low meanwhile. The last 1008 beats of the old stream
       are not delivered.
     - ``errors``

Review of the release 1.1 change
--------------------------------

Release 1.1 takes ``cfg_clk`` from a clock gate on ``core_clk``, puts every
register group with a load enable and every SRAM clock pin behind a gate, and
moves the AXI4-Lite and test pins to edges that face rows. The change was
reviewed in the same way before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-17
     - At 7 beats in 10 cycles a gated input buffer is accessed in about 19%
       of cycles, an output buffer in about 35% and a tap bank once per
       block, so the 14 macros draw about 13 mW by their Liberty against the
       42 mW that the requirements' 3 mW per macro at full access gives. The
       static drop would be judged at too low a power.
     - serious
     - The sign-off power settings add 3 mW to every macro instance, and the
       power is stated with and without the addition.
     - the sign-off IR check, against 1.56% and 1.85% in 1.0
   * - R-18
     - 63 AXI4-Lite pins face TB1's pin channel and 22 face TB1, and the
       channel holds no rows, so the first cell of ``s_axi_awvalid`` lies
       about 45 µm from its pin and the hand-off model reads its hold 5.2 ps
       better than flat timing.
     - serious
     - Each interface's pins face rows on their own edge (AXI4-Lite east of
       TB1's halo, the test pins between TB0 and the output buffers), every
       input but ``core_clk`` drives a buffer on the nearest row, and the
       moves are listed in the integration notes.
     - the floorplan check (distance from each input pin to its first cell),
       the view check at 5 ps
   * - R-19
     - STAGE0 is written with 0x00ABCDEF and ``cfg_rst_n`` is held low for 16
       cycles. A read of STAGE0 then returns 0x00ABCDEF, because a gate
       enabled by the staging write alone stays closed through the reset, and
       a synchronous reset needs a clock edge. After a core reset alone
       ``u_input`` keeps ``synced`` and ``expect_chain`` in the same way.
     - serious
     - A gate's enable is the group's load condition ORed with every reset
       and clear that the group takes.
     - ``core_reset``, ``cfg_reset``, ``both_reset``, ``reset_axi``,
       ``swap_reset``, the equivalence run against the RTL of 1.0 with each
       gate read as a load enable
   * - R-20
     - A divider clocked from the trunk's first tap (34.7 ps at SS) brings
       ``cfg_edge`` to the gate's enable at about 110 ps, while the gate,
       balanced with the register side, is clocked at 130 to 200 ps. The
       gate's hold check fails by 30 to 100 ps, and the latch then passes the
       wrong edge, so ``cfg_clk`` rises one core cycle after the edge that
       ``cfg_phase`` marks.
     - serious
     - The divider flop and the gate stand together and are ordinary
       ``core_clk`` sinks in its skew group.
     - clock gating hold at SS and FF in sign-off, the clock report with the
       divider among the core sinks
   * - R-21
     - The clock report expects one divider flop apart from the core sinks,
       the gating report the test clock mux and ``scan_en`` on every test
       enable, and the clock tree hook stops without a divider behind
       ``cfg_clk``'s source.
     - minor
     - The three follow the new clock structure, and each still fails on a
       bad input.
     - the clock and gating reports and their planted faults
   * - R-22
     - The clock pins of IB0 to IB3 and TB0 lie 40 to 49 µm from the nearest
       row, so an SRAM gate placed beside its macro's pin would stand in a
       pin channel, which holds no rows.
     - minor
     - Each SRAM gate stands on the row nearest its macro's clock pin, and
       the tree balances the macro pins through their gates.
     - the clock report (skew with the macro pins)
   * - R-23
     - The output buffers' clock pins were the earliest sinks of 1.0 (235.2 ps
       against a mean of 272.0 ps). Behind their gates they arrive about 37 ps
       later, more than the 15.1 ps FF hold margin of ``ob_wdata`` and
       ``ob_wr_addr``.
     - minor
     - Hold repair on the output buffer write paths is budgeted.
     - hold at FF in sign-off
   * - R-24
     - The specification's wrapper table gives every gate ``scan_en`` on its
       test enable, and the hand-off flow defines ``cfg_clk`` on the divider
       buffer and on ``cfg_close``'s clock pin, neither of which exists in
       1.1.
     - minor
     - The table gives ``test_mode`` for the ``cfg_clk`` gate. The model
       session defines ``cfg_clk`` on the gate's output with edges 1, 2 and
       5, and keeps ``cfg_close``'s clock pin as a second source point for
       the model writer's launch clock.
     - the view check, the divided clock case of the views

Review of the release 1.2 change
--------------------------------

Release 1.2 stands IB4 to IB7 on a strip of port cells, moves the AXI4-Lite
pins beside the clock, bars the cell functions that synthesis mapped with
two inputs on one net and changes no RTL. The change was reviewed before the
layout was changed. The runs named below are those of the run records
"South strip and the AXI4-Lite pins beside the clock" and "Release 1.2".

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-25
     - A strip of 6 to 8 um leaves 350 to 520 um2 of rows for about 10 um2
       of port cells. The read data pins of IB4 to IB7 lie 2 to 20 um from a
       strip row and 26 to 44 um from a band row, so the placer can put a
       read select of the south set in the strip, whose output then climbs
       45 to 50 um of rowless channel to the window on the one-cycle buffer
       read.
     - serious
     - The strip is four rows, the fewest that row cutting keeps (IB4 to IB7
       stand 3.216 um above the core edge). The port cells are fixed in it
       before global placement, and a hard blockage keeps every other cell
       out until filling. The band over the input buffers has 154 rows and
       3,614.1 um2 at 58.0% placed density, against 166 rows, 3,895.8 um2
       and 57.2% in 1.1.
     - the floorplan check (strip contents and height, planted fault
       ``flop_in_strip``), placed timing of the buffer read paths (+181.1
       and +179.2 ps at SS against +183.1 and +183.6 ps)
   * - R-26
     - The reset synchronizers and ``cfg_phase``'s register at about (10, 4)
       um would stand about 174 um from the last trunk tap, across IB4, and
       either every sink would be delayed or these would run late.
     - serious
     - The strip holds port buffers, their tie cells and physical cells
       only. The synchronizers and the ``cfg_phase`` register are placed with
       the core sinks, at the band's west end.
     - the floorplan check (strip contents), the clock report (every core
       sink within the 34.6 ps skew of ``core_clk``)
   * - R-27
     - The model reads the hold of ``s_axi_awvalid`` 12.1 ps worse than flat
       timing at SS through the tied AO32x1 and through the input buffer
       behind an ideal pin edge. With AO32x1 barred a trial still read 5.9 ps
       worse, and AO32x2 has AO22x1's area, so the mapper could move the tie
       there.
     - serious
     - Synthesis bars eleven functions at every drive strength, and no cell
       of the synthesized or final netlist has two inputs on one net (7,592
       and 7,548 in 1.1). The cell behind the 5.9 ps was the AO32x1
       ``_78408_``, whose inputs A1 and B2 the layout tool's timer took as
       switching together. The model sessions time each input alone and
       read the port drivers' transitions from flat timing.
     - the tied-input check of both netlists (planted fault
       ``tied_ao22``), the view check at 5 ps (every group within 2.9 ps)
   * - R-28
     - The worst carry-propagate path of lane 0 kept its clock difference
       from 1.0 to 1.1 while its data path grew by 34 ps, 28 ps of it a hold
       buffer, because the flow padded hold on every endpoint from a gap
       measured on the register side alone.
     - serious
     - The gap between the layout tool and sign-off was measured per
       endpoint class (``make hold_gap``). Margins per class were tried twice
       and lost setup and hold, so the margins stay uniform, and the hold
       repair behind the tree keeps 60 ps of setup slack in hand, which
       keeps its buffers off setup-critical paths. The window-to-lane
       branches were not rebalanced.
     - the worst-path record against 1.0 and 1.1, sign-off's slack (setup at
       SS +79.0 ps, hold at FF +14.7 ps)
   * - R-29
     - ``out_ready`` to ``pop_ptr[1]`` fell from +65.1 ps in 1.0 to +41.1 ps
       in 1.1, 12 ps of it in the capture clock against the mean arrival,
       and its first cell was a fixed BUFx2 that repair cannot size.
     - serious
     - The port buffer's strength is chosen per port from its load (BUFx2
       for 1.0 fF). The tree stage's hold repair no longer pads the port
       net, whose two hold buffers had cost about 48 ps. The clock report
       states the mean ``core_clk`` arrival and each stream port register's
       arrival against it. The pop pointer stays 9.3 ps before the mean: a
       run with it clocked 10.0 ps after the mean gained no setup and lost
       hold.
     - the worst-path record (``out_ready`` to the output gate +79.0 ps, to
       ``pop_ptr[1]`` +80.2 ps), the clock report
   * - R-30
     - With a tall strip the side pins' lower limit would lie beside IB4,
       where M4 is blocked.
     - minor
     - The side pins stay in the band, clear of every macro.
     - the floorplan check (side pins clear of macros, planted fault
       ``side_pin_beside_macro``)
   * - R-31
     - The plan subtracted clock insertion from the AXI4-Lite budget, while
       the port delays count from the mean clock arrival.
     - minor
     - The plan's text. The budget of 780 ps from the mean ``cfg_clk``
       arrival stands in the constraints.
     - flat timing of the view check on the AXI4-Lite ports (worst input
       +262.6 ps, worst output +397.1 ps at SS)
   * - R-32
     - The congestion record left 4 overflowing global routing tracks
       between the tap banks.
     - minor
     - Global routing overflow is reported for the 1.2 floorplan: 1 track,
       over IB2, and none between the tap banks.
     - the run record "South strip and the AXI4-Lite pins beside the clock"
   * - R-33
     - The requirements place AXI4-Lite on the south edge beside the clock,
       and since 1.0 the plan put it east of the input buffers, 85 to 165 um
       from ``core_clk``, because IB4 to IB7 left no row within 45 um of a
       pin there. The resets' first cell stood 46.5 um from their pins.
     - serious
     - ``core_clk``, the resets and ``cfg_phase`` stand at the southwest
       corner, and the 106 AXI4-Lite pins follow them east as one group,
       2.50 to 68.02 um from ``core_clk``. Every input's first cell and
       every AXI4-Lite output's and ``cfg_phase``'s driver stands within
       3.02 um of its pin.
     - the floorplan check (AXI4-Lite group, port cells, planted faults
       ``far_axi_pin`` and ``distant_port_cell``), the view check

Review of the release 1.3 change
--------------------------------

Release 1.3 lays the frozen RTL out again as a base for changes in metal.
It reorders the scan chains by clock leaf behind the tree, sets the hold
margins per endpoint kind from a measured gap, adds 42 groups of spare cells
and keeps every pin of 1.2. The findings R-34 to R-41 are the plan review's
DR-33 to DR-40 in that order, and R-42 was found while the layout was run.
The runs named below are those of the run record "Release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-34
     - After global routing the gap between the layout tool's hold and
       sign-off's reached 14.1 ps on scan inputs and 15.5 ps in the lanes
       (1.1 floorplan, old chains), so an endpoint repaired to the gap alone
       reads about -8 ps at sign-off.
     - serious
     - The gap was measured again on the reordered chains (run 26d, and on
       the release layout). Each kind's margin covers its gap and keeps
       +12.8 ps: after the tree 20 ps, scan inputs 15 ps; after global
       routing 15 ps, SRAM inputs 25 ps and paths from the input ports
       20 ps. The endpoints beyond the 99th percentile were read: long
       scan hops between leaves and the write data nets from the round
       stage to both output buffers of a pair. A scan margin of 12 ps fell
       to +10.9 ps (run 26f) and was not taken.
     - the hold gap record (``make hold_gap``), sign-off's slack check
       (+13.5 ps at FF in both modes)
   * - R-35
     - The repair after global routing kept no setup in hand, and in the
       1.2 trials a lower tree margin moved hold buffers to that repair,
       one of them onto ``out_ready``'s net.
     - serious
     - The routing stage's hook repairs setup first and then hold with
       60 ps of setup in hand, as the repair behind the tree does.
     - the worst-path record against 1.2 (setup at SS +69.4 ps; of the ten
       worst setup paths only one, at +90.4 ps, carries a hold buffer)
   * - R-36
     - A +6 ps hold target leaves endpoints between +6 and +12.8 ps that
       the spares of a change in metal cannot mend.
     - serious
     - Hold at FF stays at least +12.8 ps in both modes, and 6 ps of it is
       stated as the block's reserve for the chip's flat timing.
     - sign-off's slack check, the README's margins, the integration
       notes
   * - R-37
     - A fresh stitch behind the tree would lose the scan port cells and
       the placed ``scan_out`` gates, and the chain check read the placed
       DEF.
     - serious
     - The stitch after global placement stays. The reorder behind the
       tree keeps each chain's first and last flop and its port cells and
       changes only the order between them. The ``scan_out`` gates are
       port cells on the row nearest their pins (2.28 to 2.48 um). The
       chain check reads the tree stage's DEF.
     - the floorplan check (chains, port cells, planted fault
       ``distant_scan_out_gate``), scan shift on the routed netlist
   * - R-38
     - The first count of hold buffers by kind covered about 5,740 of
       6,382.
     - minor
     - ``scripts/hold_buffers`` follows each hold buffer through further
       hold buffers to the pins it feeds and counts every buffer in exactly
       one kind. It gives 6,382 for 1.2 and 3,014 for 1.3.
     - the hold buffer count (a project check)
   * - R-39
     - A margin set as uncertainty on clock pins moves a flop's data and
       scan inputs together.
     - minor
     - Each kind's margin is a minimum delay on its own pins (from the
       ports for input paths), set for the repair session only and taken
       off before the stage writes its constraints. The reason stands in
       ``flow/hold_margins.tcl``.
     - the exceptions check of every stage's constraints, sign-off's slack
       check
   * - R-40
     - The stitch took every scan flop, spare flops included.
     - minor
     - The stitch skips ``spare_*``, and the reorder stops the flow if a
       spare flop is on a chain. The 16 chains hold 428 or 429 flops.
     - the floorplan check (planted fault ``spare_flop_on_chain``), scan
       shift on the routed netlist
   * - R-41
     - Timing-driven placement removes buffers, a do-not-touch flop stops
       the tree builder, and groups made before the tie repair get a tie
       cell for every input.
     - minor
     - The groups are made after the floorplan stage's tie repair, with one
       tie cell each. Every spare but the flops and every tie net is
       do-not-touch, and the groups are fixed on their grid before global
       placement. All 588 spare cells are in the final netlist.
     - the spare cell check of the placed and the final layout (planted
       faults ``missing_spare`` and ``moved_spare_group``)
   * - R-42
     - The stream pins were left to the pin placer, which follows each
       global placement, so the first 1.3 layouts moved 142 of the 290
       pins of the abstract, where the plan keeps the pins.
     - serious
     - The stream pins are placed from a table that ``scripts/pin_table``
       writes from the 1.2 abstract (``make stream_pins``). The 1.3
       abstract equals 1.2's.
     - the hand-off views (the LEF is unchanged), the floorplan check

Review of the release 1.4 change
--------------------------------

Release 1.4 adds the saturation status (STATUS[5] SATURATED, STATUS[11:8]
SAT_CHAIN and ID version 2) as a change in metal on the routed 1.3 base. The
findings R-43 to R-49 are the plan review's DR-41 to DR-47 in that order.
R-50 to R-53 were found while the change was laid out, and T-2 in the table
of testbench findings was found by the change's bench. The runs named below
are those of the run record "Release 1.4".

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-43
     - A plan that moves ``rtl/`` on makes the base's equivalence compare a
       netlist without the new flops against the new RTL, and the locked
       bench fails on version 2.
     - serious
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/``,
       ``flow/`` and ``signoff/ccf.toml`` stay at 1.3. The change is
       ``eco/``: patches that ``make eco_src`` applies to a copy under
       ``build/eco/src``, the connection table ``eco/saturation.txt``, the
       stage script ``eco/eco.tcl`` and the configuration
       ``signoff/ccf_eco.toml`` with the same limits, a ``[frozen]`` table
       and its own goals.
     - sign-off of both configurations in the release build
   * - R-44
     - Every bench run reads ID and fails unless the version is 1, and the
       register mirror expects STATUS[31:5] to read 0.
     - serious
     - The bench patch expects version 2 and mirrors SATURATED and SAT_CHAIN
       from the bench's reference. Every other check is kept, and the run
       record gives the reading of the patch line by line.
     - the patched bench on the patched RTL and on the change's netlist
       (gatesim)
   * - R-45
     - Blocks are computed chain by chain and the stream is interleaved row
       by row, so a flag that follows the stream names the wrong chain, and
       up to 1,008 beats computed after an order error never leave the
       block.
     - serious
     - Both fields are defined over the computed blocks in computing order,
       blocks after an order error included. The model predicts them from
       the block schedule.
     - the bench's saturation tests (``sat_first``, ``sat_order_error``)
   * - R-46
     - A spare clock gate hung on a leaf adds 15 to 22 ps at FF and 29 to
       44 ps at SS to its flops' clock, so their hold comes out near -5 to
       +2 ps.
     - serious
     - Here a leaf is fed by a pair of buffers (``clkbuf_4_N__f`` drives
       only ``clkbuf_leaf_N``), and the base's own gates hang on the net
       above the pair. The flag gate hangs there too, above the pair that
       feeds leaf 52, and drives the five flags through a spare BUFx4, so
       that the gate and the buffer replace the pair. On the net between
       the two buffers the flags came 32 ps after the mean and the skew
       read 64.8 ps at SS (run 27f), and without the buffer their clock
       edge read 69.6 ps at TT (run 27g). The five flags form one run of
       chain 12, so only its first hop crosses from another clock, through
       a spare XOR with its other input low, and the nearby chain bit
       ``macro_pipe[7][0]`` passes another. The first layout hung the flags
       on chains of three clocks and read -38.7 ps at SS on a scan hop.
     - sign-off's slack and clocks checks (skew 49.1 ps, edge 28.2 ps),
       ``make eco_change_paths`` (+6 ps at FF on the change's paths)
   * - R-47
     - No port sequence holds a round's last beat in the write hold
       register.
     - serious
     - The case is not tested, and stays with the proof of release 1.0.
     - the 1.0 proof (``make hold_index_proof``, on the base)
   * - R-48
     - Reconnecting spares and ties alone cannot move the read data bits or
       the scan input after a new flop.
     - minor
     - The table reconnects pins of any existing cell. The stage refuses a
       table that names a spare pin already in use or a net that the base
       lacks, and no cell is added, moved, resized or removed.
     - sign-off's frozen check and goals (``cells_added`` to
       ``cells_resized`` at 0)
   * - R-49
     - The change's synthesis and route lengthen CI.
     - minor
     - CI runs the patched bench on the patched RTL and the change through
       its route, and the README gives the time that they add.
     - CI
   * - R-50
     - The change first drew every touched net again whole. A clock leaf
       drawn again moved its other flops' arrivals, and a base path into
       ``u_sequencer/win_shift`` fell to +12.7 ps of hold at FF.
     - serious
     - A net that only gains pins keeps its wires, and the router adds the
       branches. Only nets that lose a pin are drawn again whole.
     - sign-off's slack check (+13.5 ps at FF on the base's paths, as in
       1.3)
   * - R-51
     - Two loads on ``core_rst``'s first buffer (``net316``, INVx1) took
       the path to ``u_taps/command_bank`` from +69 to +56.6 ps at SS.
     - minor
     - The flag logic takes ``core_rst`` from the second buffer
       ``net311``.
     - sign-off's slack check
   * - R-52
     - The lane 0 Q edge net ``_09600_`` ends the rounding logic's longest
       chain (0.69 ns at SS). Carried with five gates and two long wires to
       one word flag in the west, the path read -122.7 ps at SS.
     - serious
     - Each lane's result is taken in a spare flop beside its rounding
       register, on that register's gated clock leaf (the RTL registers
       ``lane_saturated[3:0]`` with the output word), and the word flag is
       ``ob_wr_en`` and any lane flag, in the cycle of the buffer write.
     - sign-off's slack check (+68.9 ps at SS in run 27f, +66.5 ps in the release)
   * - R-53
     - The equivalence proof pairs registers and clock gates by name, so
       with the spare names it found no relation and ran out of time.
     - minor
     - The table names the register or gate that each spare flop and the
       flag gate stand for, and ``make eco_equivalence`` proves a renamed
       copy of the netlist. Sign-off's own equiv and rtl checks pair them
       by behaviour and prove the netlist as it is.
     - ``make eco_equivalence``, sign-off's equiv and rtl checks

Review of the release 2.0 plan
------------------------------

Release 2.0 lays the block out again for a 1.6 GHz grade beside the
1.41 GHz one and holds the saturation status in the RTL. R-54 to R-60 are
the plan review's DR-48 to DR-54 in that order. R-61 to R-63 were found
while the layout was closed. The runs named below are those of the run
record "Release 2.0", and every covering check ran in the release build.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-54
     - With the requirements' 355 ps budget at 625 ps, ``out_ready`` into
       the pop pointer and into the output gate's enable fell short (-14.6
       and -10.3 ps on the 1.3 layout). In the first layout built for
       625 ps (trial A) the gate's enable still read +11.2 ps, because the
       gate is clocked about 105 ps ahead of the mean arrival and takes
       48 ps of setup, and no sizing reaches that.
     - serious
     - The grade keeps 320, 355 and 780 ps. ``out_ready`` no longer
       reaches the gate: the gate opens whenever the skid buffer holds a
       word, ``out_ready`` selects the new or the held word at the port
       registers, and the next pop pointer is formed for both of its
       values (commit ``1ba8778``).
     - the 1.6 GHz sign-off's slack check, the worst-path tables at 625 ps
       (``out_ready`` into ``out_data`` at +26.1 ps)
   * - R-55
     - The hold repairs refused a buffer that would leave less than 60 ps
       of setup, which at 625 ps covers most of the SRAM inputs.
     - serious
     - The reserve is the grade's target (+15 ps) plus the 15.8 ps by
       which the layout tool's setup after global routing read more than
       sign-off's (``make hold_gap``), 31 ps in all. SRAM inputs are padded
       to 28 ps after global routing, with the padding in their setup. Each
       hold repair prints the endpoints that its reserve left short
       (``hold_short``), and a repair after detailed routing pads those
       that the extracted wires still put under their margin.
     - hold and setup in both sign-offs, the repair reports in the run
       record
   * - R-56
     - Only 1.41 GHz timing on the new layout would ship the slower grade
       on masks never signed off at its clock, or the reverse.
     - serious
     - One layout, ``signoff/ccf.toml`` (709 ps, the requirements' limits)
       and ``signoff/ccf_1g6.toml`` (625 ps, the grade's locked limits),
       one set of constraints with the period from the mode's variables,
       each grade's timing models and integration notes. Release 1.4 stays
       buildable from ``f448293``.
     - both configurations in ``make signoff``, with ``--release``
   * - R-57
     - A freeze at -31 ps placed would have left about 40 ps to sizing and
       Vt alone on cell-limited paths.
     - serious
     - The RTL was frozen at ``1ba8778``, when placed timing at SS and
       625 ps, with scan flops, clock gates, OCV, uncertainty and the
       60 ps skew budget of the pre-tree constraints, read +17.7 ps.
     - the placed timing record of trial C
   * - R-58
     - The lane flag into ``sat_chain[0]`` would have -17.5 ps at 625 ps,
       and a flag taken straight from the rounding logic read -122.7 ps at
       709 ps.
     - minor
     - Each lane's flag is a register beside its rounding register on the
       round stage's gated clock (``lane_saturated[3:0]`` in
       ``ccf_round``), and the word flag is the buffer write and any lane
       flag.
     - the 1.6 GHz sign-off's slack check: the lane flags read +55.2 ps
       at 625 ps and the status flags +152.5 ps (``make worst_paths``)
   * - R-59
     - The outline is 1.3's, filled to 62.5%, and sizing, the adder, the
       status logic and SLVT all take area.
     - minor
     - The final cell area is held to 8,124 um2 and reported with the
       utilization.
     - sign-off's placement figures
   * - R-60
     - 7 beats in 10 cycles is above the radio's load at 1.6 GHz, 384
       beats in 625 cycles.
     - minor
     - The latency and power figures name the bench's cadence, and the
       latency at 384 beats in 625 cycles (about 1,646 cycles, 126 samples)
       is stated as derived, since the locked bench has no plusarg for that
       rate.
     - the latency tables at both periods (``latency``)
   * - R-61
     - With the grade's setup target at placement on top of the pre-tree
       skew budget, the placement repair swapped the threshold of 21,131
       cells, and the layout carried 19.5% SLVT cells and 3,869 hold
       buffers.
     - serious
     - The placement repair aims at no margin beyond the skew budget
       (17,026 swaps), and after each setup repair behind the tree and
       after global routing the slack beyond the reserve is given back to
       power and area before hold is repaired. The release layout carries
       18.4% SLVT cells.
     - ``vt_mix``, ``hold_buffers``
   * - R-62
     - Padded with BUFx2 and BUFx4 alone, the SRAM inputs' 50 ps of hold
       took most of the hold buffers.
     - minor
     - The hold repairs may use the LVT delay cells HB1 to HB4, which the
       platform bars elsewhere.
     - ``hold_buffers`` (2,696 against 3,014 in 1.3)
   * - R-63
     - A scan margin of 18 ps after global routing, to keep sign-off's
       hold above 12.8 ps on a few scan hops, padded 1,065 more endpoints.
       A whole-design hold repair after detailed routing padded 1,137
       endpoints for 16 short ones.
     - minor
     - Scan inputs are padded to 15 ps after global routing, and the stage
       after detailed routing puts one delay cell ahead of each endpoint
       that the extracted wires put under its margin (16 in the release).
     - sign-off's hold at FF (+14.6 ps), ``hold_buffers``

Review of the release 3.0 plan
------------------------------

Release 3.0 adds the compact layout beside the standard one. R-64 to R-70
are the plan review's DR-55 to DR-61 in that order. R-71 to R-78 were found
while the compact layout was closed. The runs named below are those of the
run record "Release 3.0", and every covering check ran in the release
build of both layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-64
     - Utilization counted with the macros hides the rows: a 10% smaller die
       with 2.0's channels and halos keeps about 9,600 um2 of rows (run
       31a), which 2.0's final cells would fill to 77%.
     - serious
     - The buffer pairs' channels are cut from 10 to 5 um and the tap banks'
       from 10 to 7 um, and the row halo beside the macros from 5.2 to
       3.6 um. The outline is chosen from trial placements and global
       routes of 2.0's netlist in four candidates (6, 8, 10 and 12% below
       2.0's die). At 10% the rows hold 10,582 um2, and the final cells
       fill them to 69.0%.
     - the trial table of the run record (runs 31a to 31f); the floorplan
       check's row fill, at most 72% in the compact layout
   * - R-65
     - With TB0 and TB1 facing each other across the middle band, the band
       between them falls from 39.3 to 32.0 um. Every candidate overflowed
       there, at the mouths of the banks' channels (runs 31a, 31b).
     - serious
     - The banks keep their orientation. TB1 moves east along its row by
       41.45 um, until its row halo meets the output buffers', so that no
       bank faces the other across the band. The tap cell hook cuts the
       rows in front of TB1's pins, which now face rows.
     - the trial global routes (runs 31d to 31f); sign-off's routing check
       on the compact layout
   * - R-66
     - A denser outline in place of 2.0 would leave main without a design
       in the requirements' outline.
     - serious
     - Main builds both layouts from the same netlist. The standard layout
       keeps every figure of 2.0 and rebuilds 2.0's final DEF byte for byte;
       the compact layout has its own figures, build folder, views and two
       configurations under the same locked limits.
     - ``cmp`` of the standard layout's final DEF with 2.0's release build;
       SIGNOFF PASS under all four configurations
   * - R-67
     - The spare areas kept 2.0's coordinates, and the spare check passed an
       area in which it found no row.
     - serious
     - The compact layout's areas come from its own trial placement
       (``make compact_spares``, ``scripts/spare_areas``), clipped to its
       core; the check fails on an area of the table that holds no row
       position, in both layouts.
     - ``check_spares`` on each layout; the planted fault
       ``empty_spare_area`` (an area over IB0) in ``signoff/ccf.toml`` and
       ``signoff/ccf_compact.toml``
   * - R-68
     - A 1.6:1 core with the 2.16 um margin gives a die of about 1.58:1.
     - minor
     - The die is 208.602 x 130.140 um, 1.6029:1, and the floorplan check
       holds the die at 1.6:1 within 1% in both layouts.
     - ``check_floorplan`` (outline ratio)
   * - R-69
     - 2.0's figures were fixed in the flow and its checks.
     - minor
     - Each layout's figures stand once in ``flow/layouts/NAME.mk`` and the
       check limits in ``NAME_checks.mk``; the floorplan, macro, pin, grid,
       strip and spare scripts, the checks and the planted faults
       (``tests/cases/faults/plant``) read them.
     - the standard layout rebuilt as 2.0; the planted faults of both
       configurations
   * - R-70
     - The drop estimate scaled with die area, not with the current per row.
     - minor
     - The grid keeps 2.0's straps over the rows, and sign-off judges the
       drop of the compact layout at both grades with 3.0 and 3.4 mW added
       to each macro.
     - sign-off's ir check under ``signoff/ccf_compact.toml`` and
       ``signoff/ccf_compact_1g6.toml``
   * - R-71
     - The input buffer pairs stand one site apart, which the macro
       placement's move onto the site grid turned into 0.020 um between IB1
       and IB2 in the compact outline, closer than M4's spacing (the router
       counted 2 violations after the routed repair).
     - minor
     - The pair gap is a figure of the layout: one site in the standard
       layout, two in the compact one, which leaves 0.074 um as in 2.0.
     - the router's count after the routed repair (0); sign-off's drc
   * - R-72
     - The spare grid's placement samples the rows every micron. It read
       15.0 um at the south-west corner of a register side area, where the
       spare check read 15.23 um, so no further group went there, with 34 or
       36 groups.
     - minor
     - The compact layout samples every 5 sites (0.27 um); 34 groups then
       pass.
     - ``check_spares`` on the compact layout
   * - R-73
     - After the tree, the layout tool read the input port endpoints of the
       compact layout up to 45 ps better than sign-off. Its hold repairs
       padded the ``out_ready`` trunk, and sign-off read -6.9 ps on
       ``out_ready`` into ``out_data`` at 625 ps (run 31g).
     - serious
     - The compact layout's setup reserve is the target plus that gap,
       60 ps, and its input ports take a hold margin of 12 ps after global
       routing, from its own gap table (runs 31h, 31i).
     - ``make hold_gap LAYOUT=compact``; sign-off's setup at SS at 625 ps
   * - R-74
     - After routing, the layout tool read ``pop_ptr[0]`` and two scan
       inputs fed from ``scan_in`` under their hold margins, and the routed
       repair left them, since their setup slack lay within the 60 ps
       reserve and the delay cell allowance; sign-off read +10.3 ps on one
       (run 31h).
     - minor
     - The routed repair takes its own reserve from the routed stage's gap
       (10 ps in the compact layout, where the layout tool reads every input
       port endpoint worse than sign-off).
     - sign-off's hold at FF on the compact layout
   * - R-75
     - The stages' input hashes left the layout's figures out of the tree,
       routing and final stages, so a new setup reserve did not redo them.
     - minor
     - Every stage hashes the layout's figures.
     - a changed figure redoes the stages that read it (run 31h)
   * - R-76
     - The report of short hold endpoints printed each margin as an integer
       and stopped the routed repair on a margin of 15.5 ps.
     - minor
     - The margins print as they are.
     - the routed repair's report in every build
   * - R-77
     - The rows in front of TB1's pins were cut only where they lay within
       TB1's height. The row that straddles TB1's top edge kept 3.5 um in
       front of the pins, and the floorplan check found eight cells there.
     - minor
     - Every row that reaches into the channel is cut.
     - ``check_floorplan`` (channel tb1) on the compact layout
   * - R-78
     - After the routed repair put a delay cell ahead of one SRAM write data
       input, sign-off read the same bit's input on the pair's other buffer
       at +10.4 ps of hold, since the net had lost a load (run 31j). One cell
       ahead of both inputs then drove them with a 330 ps slew at SS, over
       the electrical check's 320 ps (run 31k, the first release run).
     - minor
     - Each SRAM input of a short write data net takes a delay cell of its
       own, and an endpoint is padded once.
     - sign-off's hold at FF and electrical check on the compact layout

Found by the testbench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - A slot start taken in the cycle after a wrong chain beat goes to the
       input buffer of the last beat before the error when that beat is on
       chain 0, 4, 8 or 12, because the round number runs on. If that beat
       still waits for history reads, the two writes meet in the hold
       register, which kept the discarded round's write and dropped the new
       stream's first beat.
     - serious
     - The new write takes the place of the waiting one. The hold register
       assertion allows this only in a new stream's first round.
     - ``errors``
   * - T-2
     - The first RTL of the change flagged every sum below -2^25, but a sum
       from -32768.5 to just below -32768 rounds up to -32768, which lies
       in range (cycle 28066, -33554944 on chain 2).
     - serious
     - ``out_of_range`` decides the two edge rows of ``value[31:9]`` beside
       the range check, and the netlist patch adds the test of
       ``value[31:26]`` all ones from the base's nets.
     - ``sat_chains``

Wording of the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - The plan said that a write meeting a history read follows the read,
       but the four history reads of a block hold such a write for up to four
       cycles, and the next write to that buffer can then wait one cycle.
     - minor
     - The specification states both bounds (four cycles, then one), and the
       sequencer asserts them in place of a one-cycle bound.
     - ``workload``, ``saturation``, the sequencer's hold bound assertion
