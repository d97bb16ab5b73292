Release 1.3
===========

Release 1.3 lays the frozen RTL (``0812c77``) out again in the locked
outline as a base for changes in metal. It reorders the scan chains by clock
leaf behind the tree, gives the hold repairs a margin per endpoint kind from
the measured gap, keeps 60 ps of setup in hand in the repair after global
routing, adds 42 groups of spare cells, puts every output on a port cell and
keeps every pin of 1.2. Release 1.3 is built from commit ``521f052``.
The repository was cloned into an empty folder beside the locked files, with
an empty build folder, and run with an empty ``HOME``:

::

    make signoff
    signoff run signoff/ccf.toml --release

The clone was made at ``24c41cc`` and built every stage at 8 threads from
the empty build folder. ``521f052`` changes only ``runs/signoff.csv`` and a
planted fault, so after the clone moved to it ``make signoff`` found every
stage up to date, built the hand-off views, ran the whole sign-off, the
equivalence proof and the project scripts. The release run had an ``--out``
of its own. The
``rebuilt`` check found the committed abstract and the two functional models
equal to the ones just built, and the record check passed 20 of 20 against
``runs/signoff.csv``. That file was written by ``signoff run --record`` on a
clean clone of ``24c41cc``, whose final DEF is byte for byte the release's.
That run failed only the faults check: the stream pins are now fixed in the
placed DEF, so the planted fault ``side_pin_beside_macro`` no longer moved
``in_data[0]``, and ``521f052`` makes it edit the fixed pin. The faults check
then caught all 22 planted faults. The lock check found the 14 locked files
unchanged, and the equivalence proof of the final netlist passed in 9 s.

::

    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels   (make signoff, clean clone)
    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels   (--release, clean clone)
    PASS  faults       22 of 22 items passed, 264 s
    PASS  record       20 of 20 items passed, 0 s
    make equivalence: the final netlist is equivalent to the RTL (9 s)
    project_checks: 0 open items listed in signoff/pending
    17 passed, 0 failed

Excerpts of the release run's reports:

::

    func SS setup  +69.4 ps  out_ready -> u_output/pop_ptr[1]
    func FF hold   +13.5 ps  u_sequencer/macro_read[0] -> u_sequencer/addr_pipe[1][0]
    shift FF hold  +13.5 ps  the same path
    drop/VDD  1.3953 % (at most 3), 9.77 mV at output_buffer_out_data_35 (216.81, 53.19)
    drop/VSS  1.5751 % (at most 3), 11 mV at output_buffer_out_data_2 (216.81, 51.3)
    power_mw 69.98 (macros 50.26, of which 42 added; clock 3.51; flops 6.90)
    placement: 47,536 placed cells, cell area 7,385.1 um2
    drc: 0 violations, 38,623 markers in 13 rules that stock blocks break too

Hold buffers by endpoint kind
-----------------------------

``make hold_buffers`` follows each hold buffer (instances ``hold<N>``) through
further hold buffers to the pins it feeds and counts it under the first kind
it reaches of SRAM pins, data inputs, scan inputs and other. "Other" are
buffers ahead of logic gates, nearly all of them inverters and AO22 or OA21
gates that lead to SRAM pins. Data inputs are split by the capturing unit,
as in the hold gap record.

==================================  ============  ============  ============
Kind                                1.2           run 26d       1.3
==================================  ============  ============  ============
SRAM pins                           669           736           816
data inputs, register side          132           124           395
data inputs, lanes                  51            78            23
data inputs, window                 1             0             0
data inputs, sequencer and taps     19            21            11
data inputs, output stage           33            93            70
data inputs, input capture          354           440           391
scan inputs                         4,055         2,556         349
other (ahead of logic)              1,068         1,164         959
total                               6,382         5,212         3,014
==================================  ============  ============  ============

Run 26d is the first integrated layout, with the reorder and the uniform
margins of 1.2. The reorder alone cut the scan input buffers by about 1,500,
and the scan inputs' own margin took most of the rest. The SRAM inputs need
50 ps of hold each by the macro's Liberty, so about 1,800 buffers stand
ahead of them, directly or through logic, in every run. The data inputs of
the register side and of the input capture, about 790 buffers, are mostly
the AXI4-Lite and stream input paths, padded to 20 ps from the input ports.

Runs to the release
-------------------

Each run is a full layout and sign-off's slack check on it. Runs marked
trial were made in a copy of the working tree and not committed.

====  ===========  =========================================  ==========  ==========  ========
Run   Commit       Change                                     Setup SS    Hold FF     Hold
                                                                                      buffers
====  ===========  =========================================  ==========  ==========  ========
26a   ``7472437``  1.2 with the repair after global routing   +78.2 ps    +14.6 ps    6,434
                   in two passes, hold keeping 60 ps of
                   setup
26b   trial        1.2 with the spare cells alone             +71.7 ps    +11.6 ps    \-
26c   trial        1.2 with the reorder alone and a port      +72.4 ps    +15.9 ps    5,384
                   cell on every output
26d   ``81e944d``  26a, 26b and 26c together, margins of      +72.7 ps    +13.1 ps    5,212
                   1.2 (20 ps behind the tree, 15 ps after
                   global routing)
26e   ``e58f585``  26d with scan inputs at 15 ps behind the   +69.1 ps    +13.6 ps    3,512
                   tree
26f   trial        scan inputs at 12 ps in both repairs       +94.6 ps    +10.9 ps    3,222
26g   trial        26e with SRAM inputs at 10 ps behind the   +71.8 ps    +13.8 ps    3,486
                   tree
26h   trial        26e with input port paths at 8 ps behind   +73.0 ps    +13.5 ps    3,457
                   the tree and 13 ps after global routing
26i   trial        26h with scan inputs at 12 ps behind the   +70.5 ps    +11.3 ps    3,498
                   tree
26j   trial        26e with a weaker port buffer where the    +62.3 ps    +9.0 ps     3,778
                   sites at its pin are taken
26k   ``bda62aa``  26j with SRAM inputs at 25 ps after        +62.4 ps    +14.4 ps    4,203
                   global routing
26l   ``37e63bc``  26k with the stream pins of 1.2            +64.9 ps    +12.4 ps    2,943
26m   ``ba9957b``  26l with input port paths at 20 ps after   +67.8 ps    +14.3 ps    2,970
                   global routing
26n   ``0f43383``  26m with the excepted ports left out of    +64.1 ps    +14.2 ps    2,970
                   the input ports' margin
26o   trial        26n with a port buffer between each        \-          \-          4,890
                   ``scan_out`` gate and its pin
26p   trial        26o with the routing stage's kind          \-          \-          4,616
                   margins held through its setup repair
26q   ``24c41cc``  26p with no clock skew built on purpose    +69.4 ps    +13.5 ps    3,014
====  ===========  =========================================  ==========  ==========  ========

Setup is at SS in ``func``, hold the worse of both modes at FF. The hold
buffer counts of runs 26c and 26e to 26i come from the same counting on each
run's final netlist, 26c's from a quick count of instances ``hold*``.

Run 26b placed the spare groups alone and read hold at +11.6 ps from the
round stage's south write data flops into OB1, which the spares had pushed
about 15 um east. Run 26c kept each chain's first and last flop and joined
6,043 of 6,839 links within one clock leaf, against 2,780 in the stitch
order. Before its hold repair, 2,293 scan inputs lay below 20 ps of hold at
FF in the tree stage's estimate and 366 below 15 ps, so the scan inputs'
margin decides most of the count.

Run 26f shows that 12 ps is too little: a scan input whose gap lies above its
kind's median then reads below +12.8 ps at sign-off. Runs 26g to 26i moved
fewer than 60 buffers each and were not taken. Run 26j gave out_data[61] a
BUFx8, because every site within 2 um of the nearest row had gone to wider
buffers, and the new placement read +9.0 ps at sign-off on ``ob_wdata[39]``
into OB3, an SRAM write data net whose hold the routing estimate reads 13 ps
better than sign-off. Run 26k gave the SRAM inputs 25 ps after global
routing. Run 26l placed the stream pins from the 1.2 abstract, since the
pin placer had moved 142 pins with the new placements, and read +12.4 ps in
shift on ``s_axi_araddr[10]`` into ``read_index[8]``. Run 26m gave the input
port paths 20 ps after global routing. Taking that margin off again removed
the constraints' exceptions from the ports with it, so the routing stage's
constraints lost the false paths of ``test_mode`` and ``scan_en`` and the
resets' bound. Run 26n leaves those four ports out of the margin. It has
the same hold buffers, and its routing differs a little.

Run 26n failed sign-off's electrical check, since the 16 ``scan_out`` gates
drove their pins with no buffer between. Run 26o puts a port buffer there
with the gate fixed beside it, and its new placement led the tree builder
to build skew on purpose (up to 14 ps). The routing stage's setup
repair then took back moves that cost hold and repaired hold again against
that tree, 1,865 buffers in one pass, 2,084 of the layout's buffers ahead
of scan inputs. Holding the kind margins through that repair (run 26p) did
not stop it. Run 26q builds the tree with no skew on purpose (the builder's option is
set in the tool include, whose earlier bound of 40 ps let it choose): the routing
stage then added 602 hold buffers, and the tree's skew is 33.2 ps in
``core_clk`` and 35.3 ps across both clocks. Run 26q is the release.

Hold gap of the release layout
------------------------------

``make hold_gap`` compares the layout tool's hold slack after the tree,
after global routing and on the final database with sign-off's, over the
endpoints that sign-off puts within 60 ps of their limit. On the release
layout, by endpoint kind (median, 99th percentile and largest gap in ps,
positive where the flow reads better than sign-off):

==================  =====  ===================  ===================  ==================
Kind                Ends   After the tree       After global         Final
                                                routing
==================  =====  ===================  ===================  ==================
scan inputs         6,794  0.2 / 5.8 / 28.1     0.5 / 4.7 / 13.6     0.6 / 2.7 / 5.9
SRAM pins           758    -12.3 / 28.4 / 33.6  2.5 / 13.0 / 16.6    2.6 / 6.1 / 9.0
from input ports    130    -11.1 / 2.3 / 2.4    -3.0 / 0.5 / 2.0     0.5 / 1.4 / 1.5
data inputs         2,620  0.1 / 8.8 / 18.1     0.7 / 7.8 / 14.4     1.1 / 6.2 / 7.8
==================  =====  ===================  ===================  ==================

The margins after global routing cover the 99th percentile with room for
the +12.8 ps target: scan inputs 15 ps against 4.7 ps, SRAM pins 25 ps
against 13.0 ps, input paths 20 ps against 0.5 ps and data inputs 15 ps
against 7.8 ps. The endpoints beyond the 99th percentile were read. On scan
inputs they are hops between leaves that the stitch's strip forces, such
as ``cfg_rst`` into the window's chain (13.6 ps of gap, 51.9 ps at
sign-off). On SRAM pins they are the round stage's write data nets to both
output buffers of a pair and long input buffer write data nets. On data
inputs they are the window's history shifts and the next-taps fan-out into
both lanes. Every one of them has 25 ps or more at sign-off, since the
larger gaps lie on long nets, whose hold is large anyway. Of the classes,
sign-off's worst hold is 13.5 ps in the sequencer and taps and 24.3 ps at
the SRAM pins.

Spare cells
-----------

``flow/spare_cells.tcl`` creates the 42 groups after the floorplan stage's
tie repair, and ``flow/spare_place.tcl`` fixes them on their grid before
global placement, from ``flow/spares.txt``. ``make check_spares`` on the
release build:

::

    check_spares: ccf.def: 42 groups, 588 spare cells: flop0 42, nand0 42, nor0 42, ao22 42, ...
    check_spares: PASS ccf.def groups complete: 42 of 42 groups hold all 14 cells
    check_spares: PASS ccf.def tie nets: 1344 spare inputs on their group's tie net
    check_spares: PASS ccf.def distance core: largest 22.52 um at (60.89, 90.86), at most 25 um
    check_spares: PASS ccf.def distance round: largest 12.58 um at (165.00, 2.29), at most 15 um
    check_spares: PASS ccf.def distance output: largest 13.88 um at (217.38, 56.02), at most 15 um
    check_spares: PASS ccf.def distance register_side: largest 13.77 um at (99.49, 53.59), at most 15 um

The distances are measured from every row position outside the port cell
strip (800,492 of them) to the nearest group centre, along the axes. The
grid needs 42 groups rather than the plan's 36, because the distance is
taken to the centre of a group, and with 40 one output stage position lay
15.2 um from the nearest. The planted faults ``missing_spare`` (a cell
deleted from the final DEF) and ``moved_spare_group`` (group 01 moved 27 um
north) fail the check. The spares take 86.3 um2 and leak 0.80 uW at TT
(7.0 uW at SS) from the Liberty with every input low. The tied input, scan,
clock report and clock gating checks list them apart with their reason.

DRC over the whole die
----------------------

Sign-off's drc check runs the flow's KLayout deck on 62 windows of 10 um,
which it draws from the die's 308. The release runs took the default draw.
Further runs of ``signoff run signoff/ccf.toml --only drc --seed N``, each
with its own ``--out``, ran on the working build of the same layout (its
final DEF is byte for byte the release's). A window is identified by the
10 um cell of the die that holds the shapes of its clipped GDS.

=======  ========  ===========  ===========  ==========  ==============
Seed     Windows   New windows  Run so far   Violations  Stock markers
=======  ========  ===========  ===========  ==========  ==============
default  61        61           61           0           38,623
24       62        42           103          0           36,444
20       62        25           128          0           36,086
17       62        16           144          0           40,002
27       62        12           156          0           38,569
83       61        7            163          0           37,530
90       62        6            169          0           37,483
69       62        5            174          0           37,900
97       62        6            180          0           40,973
=======  ========  ===========  ===========  ==========  ==============

180 of the 308 windows were run, with no marker beyond the rule classes
that stock blocks break. The draw is not uniform: 122 draws of the window
list alone (each run stopped once its windows were cut, on the layouts of
runs 26a to 26n, whose draws matched the release's in 59 to 61 of 62
windows) reached 241 windows and never 67. The 67 lie over the macro rows,
where the windows hold the macros' pins and the wires above them and few
cells. The seeds above were chosen from those draws, most new windows
first, and each new seed now adds about 5 windows for 40 s of one core per
window. The other 61 windows that the draw can reach were not run, and the
67 that it never drew have no DRC from sign-off. The map of the die, north
up (# run, o drawable and not run, . never drawn):

::

    ...........o#######...
    ...........oo####oo...
    o#o#.ooooo..######...o
    o#ooo###o#o.#####..#oo
    o##o####o###o#####o##o
    ######################
    ######################
    ######################
    ######################
    .o#o####o##o#########o
    .oo#ooo.o#..oo###oo##.
    ............oo####..#.
    #o##o###o#o.oo###o#...
    ##o#ooo.#oo.oo###oo...

Before and after
----------------

==================================  ==================  ==================
Figure                              1.2                 1.3
==================================  ==================  ==================
hold buffers                        6,382               3,014
ahead of scan inputs                4,055               349
placed cells (sign-off)             50,390              47,536
final standard-cell area            7,597.3 um2         7,385.1 um2
utilization of the fixed core       62.2%               62.5%, spares
                                                        included
power at the workload (TT)          28.8 mW             28.0 mW
setup at SS                         +79.0 ps            +69.4 ps
hold at FF, func / shift            +15.4 / +14.7 ps    +13.5 / +13.5 ps
core_clk insertion / skew           297.4 / 34.6 ps     285.0 / 33.2 ps
cfg_clk insertion / skew            297.8 / 18.6 ps     287.2 / 13.9 ps
skew across both clocks             34.9 ps             35.3 ps
mean core_clk arrival               283.4 ps            268.5 ps
static IR, VDD / VSS                1.70% / 1.89%       1.40% / 1.58%
scan chains                         428 or 429 flops    428 or 429 flops
same-leaf links in the chains       stitch order        6,262 of 6,839
farthest output driver              185 um (scan out)   4.02 um
spare groups                        none                42 (588 cells)
view check, largest port            2.9 ps              2.9 ps
==================================  ==================  ==================

The worst setup path moved from ``out_ready`` into the output gate's enable
(+79.0 ps) to ``out_ready`` into the pop pointer (+69.4 ps), whose capture
flops are clocked 4.3 ps before the mean arrival. The worst hold path is a
sequencer register pair at +13.5 ps in both modes, against a scan hop and
an AXI4-Lite input in 1.2.

What was not done
-----------------

* DRC ran on 180 of the 308 windows. 61 more can be drawn and were not run
  for time, and 67 over the macro rows were never drawn in 122 draws.
* The hold buffer count is a report, not a bound. Across the runs above it
  moved between 2,943 and 4,890 with changes that touched a few cells, most
  of it through the tree builder's skew on purpose, which the release now
  bars. A later layout can raise the count without a check failing.
* The spare groups are 42, not the plan's 36, since the distance is taken
  to the group centre.
* The tree stage reads SRAM input hold 12.3 ps worse than sign-off at the
  median, so it pads those inputs more than they need, and the routing
  stage's margin of 25 ps covers the other side of the gap. A trial with a
  lower SRAM margin behind the tree (run 26g) saved nothing, and the split
  was not pursued.
* Each spare group's tie cell drives 32 inputs, which no fanout limit
  judges.
* Runs 26b and 26c were made in copies of the working tree on the 1.2
  floorplan's flow, and 26c's hold buffer count is a quick count, not the
  project's.
* The window-to-lane branches and the output stage clocks stay as in 1.2
  (README open items). The SRAM views are typical-only, and no TT model is
  written.
