Worst paths and margins of the signed-off layout
================================================

This record reads the timing of a sign-off run path by path, to show where
the margin is spent and what would be changed first if more were needed. It
was made first with ``make worst_paths SIGNOFF_RUN=build/signoff/final`` on
the sign-off run of commit ``bec4ac4``, and the tables were written again by
``make worst_paths`` from the release run of commit ``24502a0``
(``build/signoff/release``), whose layout is the same byte for byte. Both gave
the same tables. The target runs
``scripts/path_report.tcl`` once for each mode and corner, each in a timer
session of its own, on the run's layout, that corner's parasitics and
libraries (with the run's own copies of the sequential libraries) and the
mode's constraints, with propagated clocks and 5% OCV. ``scripts/path_summary``
then writes the tables below. Each session took about 70 s, mostly spent
reading the DEF, and the whole target 6 min 55 s.

Choice of timer
---------------

The first pass ran the reports in the layout tool and reproduced the worst
setup slack of every mode and corner, but not the worst hold slack. The
summary stopped there:

::

    path_summary: differs by more than 1 ps, hold at func SS: 25.425 ps here, 23.885 ps in sign-off
    path_summary: differs by more than 1 ps, hold at func TT: 14.857 ps here, 20.424 ps in sign-off
    path_summary: differs by more than 1 ps, hold at func FF: 9.456 ps here, 13.452 ps in sign-off
    path_summary: differs by more than 1 ps, hold at shift SS: 10.960 ps here, 9.774 ps in sign-off
    path_summary: FAIL, the path reports do not reproduce sign-off

Two causes account for these figures. The port budgets are given against a
register near the mean clock arrival. The layout tool times that register's
clock like a capture clock, early for setup and late for hold with the common
path credit, and sign-off takes the late arrival for setup and the early one
for hold with no credit. The two also picked different registers near the
mean. On ``in_ready`` at SS the reference edge sits at 944.7 ps in the layout
tool and at 985.2 ps in sign-off, so the setup slack there is 188.4 ps against
214.5 ps.
Port slacks differed by up to 26 ps at SS and 35 ps in shift. Second, the
select input of the test clock mux is constant, yet sign-off carries its 50 ps
slew into the mux output (21.8 ps against 16.9 ps). In sign-off this delays
the whole ``cfg_clk`` tree by 1.5 ps at SS, which is the mismatch at func SS.
A third difference lies in the conditional arcs of complex cells (an AO332x1
at 52.3 against 72.6 ps). It moved about a thousand register endpoints in
each corner by more than 2 ps and up to 20 ps, none of them with less than
22 ps of margin in sign-off.

The reports are therefore run in the open timer (``PATHS_TIMER`` in
``checks.mk``), which reproduces every worst slack to 0.001 ps. A
comparison against the slack of each endpoint in sign-off's own timing tables,
run once by hand outside the target, found no endpoint more than 0.01 ps
apart in any mode or corner.

.. include:: r10_worst_paths_tables.rst

In the path tables the depth counts the cells between launch and capture as
logic plus buffers, with inverters counted as logic. The delay runs from the
launching clock pin, or from the input port after its budget, to the endpoint,
and is split into cell and wire delay. The fanout is the largest on the path.
The skew is the capture clock latency less the launch latency, with the common
path credit counted in, so a positive value is later capture. The last column
follows fixed rules. A port at either end decides first, then a crossing
between clocks (hold only), an SRAM and a clock gate enable. A setup path with
a fanout of 8 or more or two or more buffers is given to fan-out, and any
other setup path to logic depth. A hold path whose skew is
more than half its delay is given to the clock skew, and any other to a short
path. An endpoint is a timing pin, so a scan flop counts once for D and once
for SI.

Setup at SS
-----------

No endpoint lies within 50 ps of its limit. The worst path carries
``out_ready`` to the enable of the clock gate of the output port registers
(``u_output/u_out_gate``). The input
arrives 355 ps after the reference register (276 ps), while the gate's clock
pin sits at 171 ps, near the root of its branch. The gate also asks for
51 ps of setup because an INVx1 with three loads drives its enable at 58 ps
of slew.

::

     3    5.3   58.1   30.1  756.1 ^ _49315_/Y (INVx1_ASAP7_75t_SL)
                58.2    1.6  757.7 ^ u_output/u_out_gate/u_cell/ENA (ICGx1_ASAP7_75t_L)
                        1.6  880.1 ^ u_output/u_out_gate/u_cell/CLK (ICGx1_ASAP7_75t_L)
                      -51.3  807.8   library setup time
                              50.1   slack (MET)

The register paths begin at 69.3 ps, with the carry-propagate sum of lane 0
(18 logic cells in 585 ps, 98% of it in cells) and the sample window's fan-out
into the partial product selection of lane 1. On the latter the capture clock
comes 11 to 29 ps before the launch clock. The tap registers' first endpoint
is at 87.4 ps and the SRAM paths at 115.8 ps or more, taken from the endpoint
table of the same run.

Hold at FF and in shift
-----------------------

In the functional mode at FF, 202 of the 220 endpoints within 20 ps are scan
inputs. The worst of them join neighbouring flops whose clocks share their
whole path, with a bare wire. Such a hop has about 28 ps of delay and no net
skew, and its margin is what is left after the 8 ps uncertainty and the
flop's hold time. The functional endpoints near the limit are the output buffer write data and
addresses (``u_round/ob_wdata`` into ``wd_in``, 15.1 ps).

The shift mode is worst at TT, at 8.9 ps. All ten of its worst paths end on
the register side, eight of them from AXI inputs and two from core flops. In
shift its clock passes the test clock mux after five BUFx2 delay buffers
(72.6 ps at TT), which match it to the divider path of the functional mode.
It arrives at 216.5 ps, against 182.4 ps at the reference register of the
AXI budgets. The endpoint tables show the opposite direction with room to
spare. In shift, paths out of the register side keep at least 81.2 ps at TT
and 48.0 ps at FF, while paths into it keep 8.9 ps from the ports and 14.7 ps
from the core at TT.

What would be changed first
---------------------------

Hold is the smaller margin. The first change would take one or two buffers
off the test clock path, and would aim the balancing in ``flow/cts.tcl`` at
the core clock's mean arrival in shift rather than at the divider path. Each
buffer moves about 14 ps at TT from the paths into the register side, which
hold the worst shift figure, to the paths out of it, which keep 48 ps at FF.
The shift figure would then approach the scan hops among the core flops
(13.6 ps at FF). Because the mux passes the divider path in the functional
mode, that mode would not change. This is an estimate from these runs and
has not been tried.

If more hold margin were needed at FF, the scan inputs would be padded next.
They hold 202 of the 220 functional endpoints within 20 ps, and a hop between
two flops has most of the cycle to spare for setup.

If setup margin were needed, the enable of the output port registers' clock
gate would go first. A stronger driver for its enable lowers the gate's setup time,
which is 51 ps at 58 ps of slew. The carry-propagate sum and the window's
fan-out follow within 22 ps of it.

Not checked
-----------

Paths were timed graph-based only, with no path-based analysis and no
crosstalk. The SRAM figures rest on the typical-only fakeram Liberty with its
10% derate and are estimates. The layout-tool figures above come from the
first pass of this record. The effect of the test clock change was estimated
and not run.
