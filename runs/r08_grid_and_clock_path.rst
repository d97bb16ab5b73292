Power grid and the cfg_clk source path
======================================

The first sign-off runs left three layout items open: the static drop at the
SRAMs, the grid's DRC markers and hold in scan shift. They had two causes.

The core grid went from its M6 straps straight to the M8 mesh. Both layers run
east to west, so they met only where a strap happened to lie under the mesh,
and the stacked vias there broke the V6 spacing rule. The SRAMs' M4 supply
pins had no straps of their own above them. The grid now has M7 straps across
M6 and M8 (0.544 µm at a 21.6 µm pitch), M6 to M7 cuts spaced at 78 nm, M8
and M9 at a 12 µm pitch, and each SRAM has its own M5, M6 and M7 straps (commit
``445a304``).

The divider flop and the inverter behind it were at their smallest size, and
the buffer that takes the divider's data loads stood 48 µm away, so the path
from the first trunk tap to the ``cfg_clk`` buffer took 213 ps at SS:

::

    u_clocks/div_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   101.1   1549.0 v
    _49354_/Y (INVxp33_ASAP7_75t_L)                    46.1   1595.1 ^
    u_clocks/u_cfg_buf/Y (BUFx4_ASAP7_75t_L)           36.7   1631.7 ^

In scan shift the test clock mux skips that path, so the register side was
clocked about 210 ps earlier than in the functional mode, and its paths into
the tap banks missed hold in shift alone. The divider is now an SDFHx4, the
inverter an INVx3, the load buffers stand beside their drivers, and the
post-placement tree hook puts buffers on the mux's test input until it is
within half a buffer of the divider path at SS (5 buffers, 6.4 ps over;
commit ``00e0e86``). The flow then added 412 hold buffers after global
routing on the register side to core paths, whose launch moved earlier.

The whole sign-off (``signoff run signoff/ccf.toml``) ran on commit
``00e0e86``.

=================================  ====================  ======================
Figure                             commit ``7ef250c``    commit ``00e0e86``
=================================  ====================  ======================
setup slack, func, SS              +25.6 ps              +42.2 ps
hold slack, func, SS / TT / FF     +39.4 / \- / +11.0    +25.6 / +14.0 / +8.8
hold slack, shift, FF              -40.8 ps              +8.9 ps
core_clk insertion, skew           278.0, 54.9 ps        285.8, 48.8 ps
cfg_clk insertion, skew            443.4, 3.0 ps         273.7, 2.5 ps
static IR drop, VDD / VSS          60.8% / 56.5%         1.65% / 1.99%
DRC markers (judged)               2,862                 0
power at the workload              77.7 mW               78.1 mW
global route overflow              4 tracks              0 (10 edges over the
                                                         adjusted capacity)
=================================  ====================  ======================

Clock figures come from the project clock report at SS, the others from the
sign-off report. TNS is 0 at every corner. The run ended in SIGNOFF OPEN, with
every check passing but the record, because ``runs/signoff.csv`` had no row
yet. The DRC deck ran on 62 of the die's 308 windows, which sign-off draws,
and 37,273 markers in 14 rules that stock blocks also break are not judged.
The SRAM power (3.93 mW for each 256x64 macro and 3.92 mW for each 64x256)
rests on their typical-only Liberty and is an estimate. Mutants still left
three survivors in this run.
