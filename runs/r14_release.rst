Release 1.0
===========

Release 1.0 is built from commit ``24502a0``, which holds the frozen RTL of
``bec4ac4``, the fixed outline, the planted faults and the hand-off views.
The repository was cloned into an empty folder with an empty build folder and
run with an empty ``HOME``:

::

    make signoff
    signoff run signoff/ccf.toml --release

``make signoff`` rebuilt every stage at 8 threads (synthesis to the final
GDS), built the hand-off views, ran the whole sign-off, the equivalence proof
and the project scripts. The final DEF of the clean build is equal byte for
byte to that of the working build, which was recorded at RTL freeze, so the
record check passed with every figure unchanged. The committed abstract and
timing models equal the ones built, and sign-off's ``rebuilt`` check passed.

::

    SIGNOFF PASS ccf: 30 passed; not applicable: lock, frozen, antenna, levels   (make signoff, clean clone)
    SIGNOFF PASS ccf: 30 passed; not applicable: lock, frozen, antenna, levels   (--release, clean clone)
    SIGNOFF PASS ccf: 31 passed; not applicable: frozen, antenna, levels         (--release, working checkout)
    project_checks: 1 open items listed in signoff/pending
    7 passed, 0 failed

The clean clone has no copy of the locked limits beside it, so its lock check
has nothing to compare. The same release run in the working checkout, where
the copy stands, passed the lock check as well. The open project item is the
view check (see the run record "Hand-off views and their check").

What the release run checks
---------------------------

The release run judged the same 31 checks and items as the ordinary run on
this design. It allows nothing on the pending list, and ``signoff/pending``
holds no sign-off row, only the project's own ``check_views``. Neither release
rule that sign-off names for other designs applies here: no extra bench is
configured, and the extra DRC rules that a release leaves out exist only for
IHP. The DRC deck still ran on 62 of the die's 308 windows, drawn as in every
run. Five more draws were run with ``signoff run signoff/ccf.toml --only drc
--seed N`` for N of 2 to 6, and every one passed with no marker. Their windows
overlap, and the number of distinct windows was not counted.

===========================  ========================  =====================
Check                        Ordinary run              Release run
===========================  ========================  =====================
pending rows allowed         yes                       none
planted faults               7 of 7 caught             7 of 7 caught
committed views rebuilt      3 of 3 equal              3 of 3 equal
DRC windows                  62 of 308                 62 of 308, and five
                                                       more draws of 62
mutants                      2 of 2, survivor 90       2 of 2, survivor 90
===========================  ========================  =====================

Figures
-------

==================================  ============================================
Figure                              Release run
==================================  ============================================
setup slack, func, SS / TT / FF     +50.1 / +133.8 / +176.6 ps
hold slack, func, SS / TT / FF      +23.9 / +20.4 / +13.5 ps
hold slack, shift, SS / TT / FF     +9.8 / +8.9 / +11.0 ps
TNS                                 0
core_clk insertion, skew            283.9 ps, 48.7 ps (``clock_report``)
cfg_clk insertion, skew             284.4 ps, 2.6 ps (``clock_report``)
IR drop                             1.56% VDD, 1.85% VSS
power at the workload               78.0 mW, SRAMs 55.0 mW (estimate)
die                                 219.564 x 137.430 um, 30,175 um2
synthesized cells                   40,145
==================================  ============================================

The clock report of the release build, at SS with macros counted as sinks:

::

    clock        sinks   earliest     latest       mean       skew
    core_clk      6584      235.2      283.9      272.0       48.7
      earliest u_output/u_ob1/u_macro/clk
      latest   u_lane1/g_group[0].u_tree/g_edge3[38].g_flop.held$_DFF_P_/CLK
    cfg_clk        284      281.8      284.4      283.3        2.6
    divider    u_clocks/div_q$_DFF_P_/CLK 34.7 ps
    clock_report: PASS

The targets are 380 ps of insertion for ``core_clk``, 450 ps for ``cfg_clk``
through the divider, and 60 ps of skew in each. The chip's tree balances to
the mean ``core_clk`` insertion of 272.0 ps.

Not checked
-----------

No TT timing model was written. The SRAM figures rest on the typical-only
macro Liberty. The DRC windows that no draw reached were not checked. The
view check's differences on the AXI handshake outputs, the AXI inputs and
``scan_in[1]`` stand open.
