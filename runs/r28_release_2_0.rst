Release 2.0
===========

Release 2.0 is a new layout of ``ccf``, signed off at 1.41 GHz (709 ps,
``signoff/ccf.toml``) and at 1.6 GHz (625 ps, ``signoff/ccf_1g6.toml``).
It holds release 1.4's saturation status in the RTL, and keeps 1.3's
outline, pins, macros, strip of port cells, spare grid and scan order by
clock leaf. The layout is built at 625 ps, the tighter grade, and judged at
both.

Release runs
------------

The repository was cloned at ``7b5ceec`` into an empty folder beside the
locked files, with an empty build folder, and run with an empty ``HOME``:

::

    make signoff
    signoff run signoff/ccf.toml --release --out build/signoff/release_1g41
    signoff run signoff/ccf_1g6.toml --release --out build/signoff/release_1g6

``make signoff`` built every stage and the views of both grades, ran both
configurations, the equivalence proof and the project scripts, in 66.4
minutes beside the release runs, CI and DRC draws. Its final DEF, netlist
and timing models are byte for byte those of the working build on which
``signoff run --record`` wrote both configurations' rows of
``runs/signoff.csv``.

::

    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels                  (make signoff)
    SIGNOFF PASS ccf_1g6: 30 passed; not applicable: frozen, antenna, levels, faults      (make signoff)
    make equivalence: the final netlist is equivalent to the RTL (12 s)
    project_checks: 10 passed, 0 failed (structure and RTL)
    project_checks: 6 passed, 0 failed (GRADE=1g41)
    project_checks: 6 passed, 0 failed (GRADE=1g6)
    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels                  (--release)
    SIGNOFF PASS ccf_1g6: 30 passed; not applicable: frozen, antenna, levels, faults      (--release)

Excerpts of the release runs:

::

    ccf      pass setup/func/SS: 0.11009 ns (at least 0), out_ready to u_output/out_data[41]$_DFFE_PP_/D
    ccf_1g6  pass setup/func/SS: 0.026095 ns (at least 0), out_ready to u_output/out_data[41]$_DFFE_PP_/D
    both     pass hold/func/FF: 0.014598 ns (at least 0), u_sequencer/last_pipe[5]$_DFF_P_/QN to u_sequencer/macro_pipe[4][1]$_DFF_P_/SI
    both     pass slew/func/TT: 28.981 ps (at most 60), u_taps/swap_requested$_DFFE_PP_/CLK; 0 of 6864 pins over
    ccf      pass drop/VDD: 1.5046 % (at most 3), 10.5 mV at output_buffer_out_data_3 (216.81, 51.57)
    ccf      pass drop/VSS: 1.5797 % (at most 3), 11.1 mV at output_buffer_out_chain_0 (216.81, 62.1)
    ccf_1g6  pass drop/VDD: 1.7051 % (at most 3), 11.9 mV at output_buffer_out_data_3 (216.81, 51.57)
    ccf_1g6  pass drop/VSS: 1.7899 % (at most 3), 12.5 mV at output_buffer_out_chain_0 (216.81, 62.1)
    ccf      pass total: 70.5 mW on the run test=workload, mode func, corner TT
    ccf_1g6  pass total: 79.66 mW on the run test=workload, mode func, corner TT
    both     pass registers: 6878 of 6878 registers' next states proved equal to the RTL
    both     pass all: 100 % (at least 85), 30 of 30 caught (make signoff and --release)
    both     pass control: 100 % (at least 70), 20 of 20 caught (make signoff)
    both     pass control: 90 % (at least 70), 18 of 20 caught (--release)
    both     figures: cell_area_um2=7420.1 synth_cells=40054 hold_slack_ns=0.014598

The power totals hold the macro addition, 42.0 mW at 709 ps and 47.6 mW at
625 ps, so the block draws 28.50 and 32.06 mW of its own at the workload.

At ``--release`` sign-off counts the locked bench alone. It left two of the
20 control mutants: ``s_axi_wvalid`` stuck at 1 in the read arbitration
(``ccf_regs.sv`` line 191) and the write strobe of byte 1 stuck at 1 in the
load of one stage register (line 125). The register bench
``tests/regs_tb.sv`` catches both in the runs of ``make signoff``, where it
counts. ``tb/`` is locked, so no test of the main bench was added.

The project scripts at each grade gave the same figures at 709 and 625 ps
where the period does not enter: clock insertion 286.9 ps and skew 19.5 ps
for ``core_clk``, 288.6 and 17.5 ps for ``cfg_clk``, 21.2 ps across both;
latency 1446 cycles and 126 samples for every chain before and after the
swap, on the routed netlist and the RTL alike; AXI response cycles equal on
both. The view check read the models within 2.9 ps of flat timing at both
grades (``out_ready`` at SS, +2.88 ps).

DRC
---

Sign-off draws 62 of the die's 308 windows of 10 um in a run, and both
configurations draw the same 62. Nineteen further seeds of the deck alone
(24, 8, 45, 20, 34, 30, 5, 16, 21, 29, 1, 17, 40, 13, 31, 2, 9, 7 and 35, each with its own ``--out``) were chosen from 47 probed seeds,
each for the most windows not yet run, and the drc check passed in every
one. The twenty draws cover 211 windows. The 49 probed and run draws
reached 221 windows, and the other 87, over the macro rows, none. The 10
reached windows that no run covers were left for time.

Start
-----

The lock was copied again: the bench of version 2 (the 1.4 bench with its
six saturation tests) and the grade's limits ``ccf_1g6.limits.toml``. The
patches of 1.4 were folded into ``rtl/``, ``model/``, ``tests/regs_tb.sv``
and ``design.json``, which then equal the patched copy that 1.4 built. The
RTL passed the locked bench at 625 ps (15 of 15 runs) before any layout was
made.

The constraints take the period from ``CCF_CORE_PERIOD_PS``. The first
layout built for 625 ps from 1.4's function read at sign-off:

::

    figures: period_ns=0.625 setup_slack_ns=0.011163 hold_slack_ns=0.013721
    setup/func/SS: 0.011163 ns, out_ready to u_output/u_out_gate/u_cell/ENA
    output_setup/func/SS: 0.093958 ns, u_output/out_data[35]$_DFF_P_/QN to out_data[35]

Every other register endpoint had more than +32 ps, so the lane sums and the
window paths, which the plan expected to bind, were closed by synthesis at
625 ps, sizing and SLVT. The output gate is clocked 105 ps before the mean
arrival (156.6 ps against 261.8 ps), and the gate cell takes 48.4 ps of
setup, so two cells between the pin and the gate's enable left +11.2 ps.

Trials
------

Each trial is a full build of the flow at 625 ps, judged by ``signoff run
--only slack`` at 625 ps, ``scripts/hold_buffers`` and ``scripts/vt_mix``.
Slack is sign-off's. Trials A to H are runs 28a to 28h of the table of
runs.

=====  ==========================================  =========  =========  =======  =====
Trial  Change against the previous one             Setup SS   Hold FF    Hold     SLVT
                                                   (ps)       (ps)       buffers
=====  ==========================================  =========  =========  =======  =====
A      1.4's function, repairs to +15 ps, a        +11.2      +13.7      3,869    19.5%
       25 ps setup reserve for hold repair
B      synthesis leakage price 0.2 (0.4 in A)      \-         \-         \-       19.8%
C      ``out_ready`` off the output gate           +43.7      +12.3      3,149    18.8%
       (RTL, the freeze)
D      placement repair to no margin; slack        +7.2       +13.4      3,318    13.6%
       beyond +15 ps given back to power
E      delay cells HB1 to HB4 in hold repair,      +18.6      +12.7      2,632    13.8%
       SRAM inputs padded to 28 ps
F      slack beyond the 31 ps reserve given back;  +25.7      +14.5      3,718    18.8%
       scan inputs padded to 18 ps
G      scan inputs at 15 ps; a whole-design hold   \-         \-         3,817    \-
       repair after detailed routing
H      one delay cell ahead of each short          +26.1      +14.6      2,696    18.4%
       endpoint after detailed routing
=====  ==========================================  =========  =========  =======  =====

A. The placement repair aimed at +15 ps on top of the 60 ps skew budget of
the pre-tree constraints and swapped the threshold of 21,131 cells. Behind
the tree the clock gates' enables read -186 ps before repair (the round
stage's gate first), since the gates are clocked ahead of their flops, and
the repair there resized 7,723 cells. Hold needed 3,869 buffers, 1,534 of
them ahead of SRAM pins.

B. A lower leakage price gave 1,254 SLVT cells after synthesis in place of
760, and 2.9 ps less setup after global routing in the layout tool's
timing. It was not kept.

C. With the RTL change the gate's enable no longer binds. Placed timing at
SS, with the skew budget, read +17.7 ps (``out_data[56]``), so the RTL was
frozen at ``1ba8778``. Hold fell to +12.3 ps on an SRAM write data pin
(``u_round/ob_wdata[14]`` into OB1), under the 12.8 ps that the block keeps.

D. Giving back all slack beyond +15 ps of the layout tool's setup cut SLVT
to 13.6%, but the layout tool reads the window-to-lane paths up to 15.8 ps
better than sign-off after global routing, and one fell to +7.2 ps.

E. The delay cells HB1 to HB4 stand for two to four buffers each: 1,489
HB1, 518 HB2, 59 HB3 and 6 HB4 among 2,632 hold buffers. Hold read +12.7 ps
on a scan hop.

F. The recovery keeps the reserve (31 ps) and setup came back to +25.7 ps,
but padding scan inputs to 18 ps took 1,065 more buffers.

G. Scan inputs went back to 15 ps, and a hook after detailed routing
repaired hold on the extracted wires. It found 16 short scan endpoints but
inserted 1,137 buffers, so no sign-off was run on it.

H. The hook puts one delay cell ahead of each short endpoint instead:

::

    hold_short: route_before 16 endpoints below their hold margin after the repair (scan 16)
    route_eco: 16 of 16 short endpoints padded
    route_eco: 18 cells new or moved, 36 nets touched, 4 drawn again
    [INFO DRT-0199]   Number of violations = 0.
    hold_short: route_after 0 endpoints below their hold margin after the repair ()

Trial H is the release layout.

Setup reserve
-------------

``make hold_gap`` compared the layout tool's timing at each stage with
sign-off's on the layout of trial A (flow minus sign-off, in ps, endpoints
within 200 ps of setup at SS):

==================  =========  ======  ======  =======
Kind, 5_1_grt       Endpoints  1%      Median  Largest
==================  =========  ======  ======  =======
SRAM pins           754        -49.6   -12.1   +31.2
clock gate enables  56         -57.6   -21.7   +3.6
from input ports    274        -53.2   -33.3   +4.0
data inputs         3,913      -42.1   -17.9   +15.8
==================  =========  ======  ======  =======

The layout tool reads most endpoints worse than sign-off, but some data
inputs up to 15.8 ps better. On the release layout (trial H) the same
comparison gave:

==================  =========  ======  ======  =======
Kind, 5_1_grt       Endpoints  1%      Median  Largest
==================  =========  ======  ======  =======
SRAM pins           765        -33.9   -8.1    +67.8
clock gate enables  55         -45.4   -18.1   -1.6
from input ports    325        -39.4   -33.6   -1.1
data inputs         3,862      -35.3   -15.6   +17.0
==================  =========  ======  ======  =======

so the largest gap on data inputs grew to 17.0 ps, 1.2 ps beyond what the
reserve allows for. No endpoint came near the target: the worst register
endpoint has +48.3 ps at sign-off, and every SRAM input at least +69.4 ps. The reserve that the hold repairs and the power
recovery keep is therefore the target plus that gap, 15 + 15.8, rounded to
31 ps (``CCF_SETUP_RESERVE_PS``). SRAM inputs, whose setup reads up to
31.2 ps better in the layout tool, are padded to 28 ps of hold and keep at
least +69.4 ps of setup at 625 ps in the release layout, so their padding
stays within their window between the macro's 50 ps hold and the period.

Hold repairs
------------

Each hold repair prints the endpoints that its reserve left short. In the
release layout:

::

    hold_margins: scan, 6864 pins at 15 ps, other endpoints at 20 ps
    hold_short: cts 0 endpoints below their hold margin after the repair ()
    hold_margins: scan, 6864 pins at 15 ps, other endpoints at 17 ps
    hold_margins: sram, 1416 pins at 28 ps, other endpoints at 17 ps
    hold_margins: inputs, 154 pins at 20 ps, other endpoints at 17 ps
    hold_short: grt 0 endpoints below their hold margin after the repair ()
    hold_short: route_before 16 endpoints below their hold margin after the repair (scan 16)
    hold_short: route_after 0 endpoints below their hold margin after the repair ()

No endpoint was left short by the reserve. The 16 after detailed routing
were scan hops at 13.9 to 15.0 ps on the extracted wires. Their setup
slack was 477 ps or more, but for one lane tree flop at 79.9 ps, which keeps
the reserve after one delay cell.

Vt share
--------

``scripts/vt_mix`` on the final netlist: 8,908 SLVT cells of 48,385
(18.4%), against 759 of 40,054 after synthesis. The placement repair swaps 17,026
cells to SLVT and the recoveries behind the tree and after global routing
give most of them back. At the workload, at TT, the SLVT cells leak
129.8 uW and the LVT cells 42.2 uW (sign-off's power instances of the
1.6 GHz run).

Worst paths
-----------

``make worst_paths`` timed the release runs again, one mode and corner a
session, and reproduced sign-off's worst slack in all six at each grade
(``runs/r28_worst_paths_1g6_tables.rst`` for 625 ps,
``runs/r28_worst_paths_1g41_tables.rst`` for 709 ps). At 625 ps, 25
endpoints lie within 30 ps of their setup limit at SS, all of them port
registers of ``out_data`` behind ``out_ready`` (+26.1 to +29.3 ps). Their
paths are the pin, its input buffer, the buffer tree to the 69 load
selects and the select (3 cells and 2 buffers, 164 ps), after the 355 ps
input budget, which does not shrink with the period. The worst register to
register endpoint has +48.3 ps and the worst SRAM input +69.4 ps.

=====================  =========  ============  ============  =============  ==========
Class at 625 ps, SS    Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Worst (ps)
=====================  =========  ============  ============  =============  ==========
register to register   12,581     0             1             786            +48.3
SRAM                   1,761      0             0             41             +69.4
ports                  237        0             75            169            +26.1
=====================  =========  ============  ============  =============  ==========

The worst hold paths at FF are scan hops inside one clock leaf, +14.6 to
+14.8 ps in both modes.
