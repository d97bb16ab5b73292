Release 3.0
===========

Release 3.0 adds the compact layout of ``ccf`` beside the standard one: a
second layout of the same RTL (frozen at ``1ba8778``) and netlist in an
outline of 208.602 x 130.140 um (27,147 um2, 10.0% below the standard
layout's 30,175 um2), signed off at 1.41 GHz (``signoff/ccf_compact.toml``)
and 1.6 GHz (``signoff/ccf_compact_1g6.toml``). The standard layout stays the
requirements' design and is rebuilt as release 2.0.

Release runs
------------

Two clean clones beside the locked files, each with an empty build folder
and run with an empty ``HOME``, made the release:

::

    # clone of 37dd2f0
    make signoff SIGNOFF_JOBS=6 SIGNOFF_RUN_FLAGS=--record
    # clone of 1da8b60
    make signoff_layout LAYOUT=compact SIGNOFF_JOBS=6 SIGNOFF_RUN_FLAGS=--record
    # both clones, fast-forwarded to 75cc0cd
    signoff run signoff/ccf.toml --release --out build/signoff/release_ccf
    signoff run signoff/ccf_1g6.toml --release --out build/signoff/release_ccf_1g6
    signoff run signoff/ccf_compact.toml --release --out build/signoff/release_ccf_compact
    signoff run signoff/ccf_compact_1g6.toml --release --out build/signoff/release_ccf_compact_1g6

``make signoff`` on the first clone built both layouts and their views side
by side and ran all four configurations. The standard layout's half passed:
SIGNOFF PASS under ``signoff/ccf.toml`` (30 passed, faults 23 of 23) and
``signoff/ccf_1g6.toml`` (29 passed), its equivalence proof and its project
scripts (10, 6 and 6 passed, 0 failed). The compact layout's first configuration failed the
electrical check on one delay cell of the routed repair (run 31k, review
finding R-78), and its half was stopped. After the fix (``1da8b60``, which
changes the routed repair of SRAM inputs, which the standard layout does
not use, and the compact layout's timing models), the second clone built
the compact layout from nothing and ran its half: SIGNOFF PASS under
``signoff/ccf_compact.toml`` (30 passed, faults 13 of 13) and
``signoff/ccf_compact_1g6.toml`` (29 passed), its equivalence proof and
its project scripts (7, 6 and 6 passed, 0 failed), in 71 minutes. ``--record`` wrote the
four configurations' rows of ``runs/signoff.csv``; the standard layout's
rows equal 2.0's. ``--release`` then passed on each of the four
configurations (ccf 31 passed, ccf_1g6 30, ccf_compact 31, ccf_compact_1g6 30; the record check compared each with its rows; at --release the locked bench alone caught 18 of the 20 control mutants under each 709 ps configuration, the same two survivors as in 2.0).

The compact layout's final DEF and netlist in the second clone are byte for
byte those of the working build from which the committed views and pictures
were made, and the standard layout's in the first clone are release 2.0's.

The standard layout against 2.0
-------------------------------

Every figure of the layout moved out of the scripts into
``flow/layouts/standard.mk`` with its value. Five clean builds of the
standard layout from the refactored flow each gave a final DEF and netlist
byte for byte those of release 2.0's build of ``7b5ceec`` (``cmp``; only
the GDS header's date differs): at ``b2909e3``, after the first
refactoring; twice on the way to ``37dd2f0`` as the compact layout's flow
changes came in; in the first release clone at ``37dd2f0``; and at
``75cc0cd``, the release commit. The release runs under
``signoff/ccf.toml`` and ``signoff/ccf_1g6.toml`` read 2.0's figures again
(setup +110.1 and +26.1 ps, hold +14.6 ps, power 70.50 and 79.66 mW with the
macro additions), and their ``--record`` rows equal 2.0's.

Trials of the outline
---------------------

Each trial places and globally routes the synthesized netlist of 2.0 (the
same netlist in every trial) in a candidate outline at 1.6:1, with 2.0's
router reserves (0.15 on M3, 0.10 on M4 to M7, the platform's on M2), and
times the placement at SS and 625 ps with scan flops, clock gates, OCV,
uncertainty and the 60 ps pre-tree skew budget (``make timing``). Overflow
is the count of gcell edges over the reserves in the global router's
congestion reports, after the first global route and at the end of global
routing, after the repairs. In every trial every such edge still had free
tracks beyond the reserve. The standard layout's rows are given for
comparison, from its clean build.

Runs 31a to 31e changed the arrangement inside the outline between series;
run 31f is the final arrangement, made with ``scripts/outline_trial`` at
``04354eb``:

::

    scripts/outline_trial t06 213.084 133.110 CCF_TB1_SHIFT=45.85
    scripts/outline_trial t08 210.654 131.760 CCF_TB1_SHIFT=43.4
    scripts/outline_trial t10 208.602 130.140
    scripts/outline_trial t12 206.172 128.790 CCF_TB1_SHIFT=38.95
    make congestion_picture LAYOUT=compact CONGESTION_DEF=build/trials/NAME/orfs/results/asap7/ccf/base/4_cts.def

TB1's shift puts its row halo against OB2's in each candidate.

=====  =====================================================  ==========================================
Run    Arrangement                                            Result
=====  =====================================================  ==========================================
31a    2.0's channels (10 um), halo 5.2 um, banks facing      rows 9,636 um2 at 10% (placed fill 72.8%);
       each other; pairs' channels 7 um; at 6, 8, 10, 12%     first route 11 to 23 tracks over, end of
                                                              global routing 17 to 88, all at the tap
                                                              banks' channel mouths (x 90 to 100 um);
                                                              placed setup +10.9 to +14.8 ps
31b    pairs 5 um, banks 7 um, halo 3.6 um, banks facing      rows 10,756 um2 at 10% (65.3%); first
                                                              route 3 to 12 tracks, end 13 to 92, at the
                                                              banks' channel mouths and in the band over
                                                              the input buffers
31c    31b with TB0 moved 30 um east                          first route 3 to 6, end 7 to 18; TB0's
                                                              channel mouth then stood over TB1
31d    31b with TB1 moved east until its halo meets OB2's     first route 1 to 17, end 14 to 51, spread
                                                              over the band; placed setup +12.5 to
                                                              +16.8 ps on ``out_ready``
31e    31d with a second placement repair to +15 ps on the    placed setup +12.5 to +24.7 ps; at 12% three
       failing paths alone                                    lane tree endpoints stayed under +15 ps
31f    31e, final figures (table below)
=====  =====================================================  ==========================================

Run 31f, the final arrangement:

==========  ==========  ==========  =========  ====================  ================  ==============
Outline     Die (um2)   Rows (um2)  Row fill,  Placed setup (ps),    Overflow, first   Overflow, end
                                    placed     all / register        route (tracks)    (tracks)
==========  ==========  ==========  =========  ====================  ================  ==============
standard    30,175      11,770      60.0%      +17.7 / \-            2                 3
6% below    28,364      11,763      59.7%      +18.3 / +24.1         5                 8
8% below    27,756      11,172      62.9%      +21.5 / +30.5         2                 4
10% below   27,147      10,582      66.5%      +14.5 / +28.7         4                 15
12% below   26,553      10,001      70.4%      +24.9 / +28.3         6                 28
==========  ==========  ==========  =========  ====================  ================  ==============

Placed setup is the worst endpoint, then the worst register to register
endpoint. The worst endpoint is ``out_ready`` into the ``out_data`` port
registers in every trial: the 355 ps input budget, then the pin's buffer
and the buffer tree to the 69 load selects. On the same 10% outline it read
between +9.7 and +16.5 ps in placements that differed only in the spare
grid or in one site of the pair gap, so the outlines are not ordered by it.
Register paths read +24.1 to +30.5 ps. The congestion maps of run 31f are
``doc/images/ccf_trial_06_congestion.png`` to ``ccf_trial_12_congestion.png``,
drawn by the open global router on each trial's tree stage DEF.

The outline
-----------

The compact layout takes the 10% candidate, the largest cut that reaches
the target of 27,150 um2. No candidate ended global routing without edges
over the reserves, and neither does the standard layout at the same
reserves (2 tracks at the first route, 3 at the end, which the detailed
router clears, as in release 2.0). At 10% the first route leaves 4 tracks
over, all with free tracks beyond the reserve, and the detailed router
finished with no violation in every build of the layout. The 10% trial's
placed setup read +14.5 ps, 0.5 ps under the trial rule's +15 ps, on the
``out_ready`` port path whose placed value moves by 7 ps between equal
placements; its register paths read +28.7 ps. The routed layout's sign-off
setup is given below. The choice is thus made against the trial rule on two
counts, and both stay in the open items: no candidate, the standard layout
included, has zero edges over the reserves, and the 10% placement read
0.5 ps under +15 ps on a port path.

The spare areas of the compact layout come from the 10% trial placement of
``make compact_spares`` (build/trials/compact_spares), which equals run 31f's
10% trial.

Closing the compact layout
--------------------------

=====  ====================================================  =====================================
Run    Change                                                Sign-off at 625 ps (setup, hold)
=====  ====================================================  =====================================
31g    first build; setup reserve 31 ps as in 2.0            -6.9 ps (``out_ready`` into
                                                             ``out_data``); hold not read, since
                                                             the slack check stopped on setup
31h    setup reserve 60 ps (+15 ps and the 45 ps gap of      +12.1 ps (``out_ready``), +10.3 ps
       the input port endpoints after the tree)              (``scan_in[2]`` into its first flop)
31i    input port hold margin 12 ps after global routing,    +32.4 ps, +13.3 ps
       routed repair reserve 10 ps
31j    rows in front of TB1 cut where they straddle its      +21.6 ps, +10.4 ps (an OB0 write data
       top, spare areas taken again from the trial           pin, 9.0 ps after the routed repair)
31k    the routed repair pads an SRAM input with the other   +21.6 ps, +14.4 ps; electrical check
       SRAM inputs of its net, behind one cell               failed, a 330 ps slew behind that cell
31l    each SRAM input of the net takes a cell of its own    +21.6 ps, +14.4 ps, electrical check
                                                             passed (release layout)
=====  ====================================================  =====================================

Run 31g's hold buffers on the ``out_ready`` trunk came from the repairs after
the tree and after global routing. ``make hold_gap LAYOUT=compact`` on run
31g compared the layout tool's setup at each stage with sign-off's (flow
minus sign-off, in ps, endpoints within 200 ps at SS):

==================  =========  ======  ======  =======
Kind                Endpoints  1%      Median  Largest
==================  =========  ======  ======  =======
after the tree
SRAM pins           744        -35.8   +19.8   +141.2
clock gate enables  56         -91.8   -34.4   +33.1
from input ports    348        -77.8   -20.4   +45.0
data inputs         3,915      -69.8   -11.6   +51.5
after routing
SRAM pins           744        -31.2   -8.5    +2.7
clock gate enables  56         -31.0   -24.0   +2.6
from input ports    348        -28.4   -25.6   +1.0
data inputs         3,915      -16.5   -8.6    +6.6
==================  =========  ======  ======  =======

After the tree the layout tool read input port endpoints up to 45 ps better
than sign-off, so the compact layout's reserve is 60 ps. After routing it
reads every input port endpoint worse than sign-off and no endpoint more
than 6.6 ps better, so the routed repair keeps 10 ps beside its 30 ps
allowance for the delay cell. The same tool's hold margin table gave 12 ps
for the input capture class after global routing.

Hold repairs
------------

On the release layout of the compact outline the repairs put in
2,803 hold buffers (``make hold_buffers LAYOUT=compact``, the routed repair's
delay cells counted), against 2,696 in the standard layout and the limit of
3,014. The tree stage's repair padded to 20 ps (scan inputs 15 ps), the
repair after global routing to 17 ps (scan inputs 15, SRAM inputs 28, input
ports 12 ps), and the routed repair then put a delay cell ahead of 28
endpoints that the extracted wires still put under their margins, one of
them an SRAM write data input whose twin on the pair's other buffer took a
cell of its own; it left none short. Sign-off's hold at FF is +14.4 ps in
both modes, on scan hops.

Vt share
--------

``scripts/vt_mix`` on the compact layout's final netlist: 7,884 SLVT cells of 48,196 (16.4%), against 18.4% in the standard layout. At the workload, at TT, the SLVT cells leak 110.1 uW and the LVT cells 41.1 uW (sign-off's power instances of the 1.6 GHz run).

Worst paths
-----------

``make worst_paths`` on the release runs of the compact layout wrote
``runs/r31_worst_paths_compact_1g6_tables.rst`` (625 ps) and
``runs/r31_worst_paths_compact_1g41_tables.rst`` (709 ps). At 625 ps, SS:

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12545      0             189           1868           0 / 0                          21.6
core_clk  SRAM                  1797       0             0             115            0 / 0                          56.1
core_clk  ports                 237        0             74            163            0 / 2                          40.2
cfg_clk   register to register  358        0             0             0              0 / 0                          191.1
cfg_clk   ports                 271        0             0             92             0 / 0                          88.1
========  ====================  =========  ============  ============  =============  =============================  ==========

The worst register paths run from the window's history registers into lane
0's adder tree, seven levels at fanout 12 to 24, captured 20 to 31 ps ahead
of the launch. The standard layout's worst path at 625 ps is ``out_ready``
into ``out_data`` (+26.1 ps); in the compact layout that path has +40.2 ps.

DRC
---

Sign-off draws 59 of the compact die's 294 windows of 10 um in each run. The deck passed in the release draw and in four further draws on the same layout (``signoff run signoff/ccf_compact.toml --only drc --seed N`` with seeds 11, 22, 33 and 44). Told apart by the centres of their small shapes, the five draws reached about 117 distinct windows; a window drawn twice may be counted once too few or too many by that count. The other windows were not drawn in the time, and none was found to be out of reach.
