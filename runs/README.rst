Runs
====

Each row is one run of the flow at full size, and each run that decided
something has a record of its own in this folder, under the title given here.
Slack is at SS (0.63 V, 100 C) with 5% OCV as the flow times it, and hold at
FF, unless the record says otherwise. Area is that of cells and macros. DRC is the router's count, or the KLayout deck's for a sign-off run. A dash
marks a figure that the stage does not give.

===  ==========================================  =========  ========  ========  ========  ========  =====  ======
Run  Record                                      Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area
                                                                                (ps)                       (um2)
===  ==========================================  =========  ========  ========  ========  ========  =====  ======
1    First synthesis and the choice of TAPS      synthesis  0         0         \-        \-        \-     17,506
2    First placement on the designed floorplan   placement  0         0         7.4       \-        \-     18,735
3    Stock clock tree and first routing          final      -97.5     -7,928    -153      183       0      19,058
4    Clock trunk and the two-pass tree           final      +58.5     0         +4.7      4         0      18,974
5    Congestion at the neck of the middle band   route      \-        \-        \-        0 to 4    0      \-
6    Hold buffers after global routing           final      +58.5     0         +4.7      4         0      18,974
7    First sign-off runs                         sign-off   +25.6     0         -40.8     4         2,862  19,130
8    Power grid and the cfg_clk source path      sign-off   +42.2     0         +8.8      0         0      19,092
9    RTL freeze and the recorded sign-off        sign-off   +50.1     0         +8.9      0         0      19,145
===  ==========================================  =========  ========  ========  ========  ========  =====  ======

The records below read the layout of run 9, which the release rebuilt bit for
bit from a clean checkout, and add no run of the flow.

====  ===================================================  ===========================================
Run   Record                                               Made by
====  ===================================================  ===========================================
10    Worst paths and margins of the signed-off layout     ``make worst_paths`` on a sign-off run
11    Hand-off views and their check                       ``make handoff``, ``make check_views``
12    Chain latency on the routed netlist                  ``make latency``
13    Clock gating report                                  ``make gating_report``
14    Release 1.0                                          ``make signoff`` from a clean checkout,
                                                           ``signoff run signoff/ccf.toml --release``
15    AXI response cycles on the routed netlist            ``make axi_cycles``
16    Testbench runs from an all-unknown start             ``make xstart``
17    Mutant 90 of the mutation run                        ``make hold_index_proof``, ``make mutants``
18    Release 1.0.1                                        ``make signoff`` from a clean checkout,
                                                           ``signoff run signoff/ccf.toml --release``
====  ===================================================  ===========================================

Release 1.1 changes the clock structure and the RTL and lays the block out
again. Slack is sign-off's here.

====  ===================================================  =========  ========  ========  ========  =====  ======
Run   Record                                               Stage      WNS (ps)  TNS (ps)  Hold      DRC    Area
                                                                                          (ps)             (um2)
====  ===================================================  =========  ========  ========  ========  =====  ======
19    Clock gating throughout                              sign-off   +40.6     0         +12.8     0      18,994
20    Release 1.1                                          sign-off   +40.6     0         +12.8     0      18,994
====  ===================================================  =========  ========  ========  ========  =====  ======

Release 1.2 work bars the cell functions that synthesis mapped with two
inputs on one net. The layout of that synthesis, with the 1.1 floorplan, met
setup at SS by +77.7 ps and hold at FF by +14.7 ps in sign-off's slack check
(run record "Margins of 1.2"). The records below belong to that work.

====  ===================================================  ===========================================
Run   Record                                               Made by
====  ===================================================  ===========================================
21    Hand-off models against flat timing after the tied   ``make handoff``, ``make check_views``
      cells
22    Exceptions through the layout flow                   ``make final``, ``make check_exceptions``
23    Margins of 1.2                                       ``make hold_gap``, ``signoff run --only
                                                           slack``
24    South strip and the AXI4-Lite pins beside the clock  ``make place``, ``make timing``, ``make
                                                           cts`` and the flow's global routing
25    Release 1.2                                          ``make signoff`` from a clean checkout,
                                                           ``signoff run signoff/ccf.toml --release``,
                                                           ``make worst_paths``
26    Release 1.3                                          ``make final``, ``signoff run --only
                                                           slack``, ``make hold_buffers``, ``make
                                                           hold_gap``, the release runs from a clean
                                                           checkout, ``signoff run --only drc
                                                           --seed``, ``make worst_paths``
27    Release 1.4                                          ``make eco``, ``signoff run
                                                           signoff/ccf_eco.toml --only``, ``make
                                                           eco_change_paths``, ``make eco_drc_draws``,
                                                           the release runs from a clean checkout
====  ===================================================  ===========================================

Release 1.2 moves the AXI4-Lite pins beside the clock on a strip of port
cells under IB4 to IB7, and keeps hold repair off setup-critical paths.
Slack is sign-off's here.

====  ===================================================  =========  ========  ========  ========  =====  ======
Run   Record                                               Stage      WNS (ps)  TNS (ps)  Hold      DRC    Area
                                                                                          (ps)             (um2)
====  ===================================================  =========  ========  ========  ========  =====  ======
25    Release 1.2                                          sign-off   +79.0     0         +14.7     0      19,137
====  ===================================================  =========  ========  ========  ========  =====  ======

Release 1.3 reorders the scan chains by clock leaf, pads hold by endpoint
kind, adds spare cells and keeps the pins of 1.2. Slack is sign-off's here.

====  ===================================================  =========  ========  ========  ========  =====  ======
Run   Record                                               Stage      WNS (ps)  TNS (ps)  Hold      DRC    Area
                                                                                          (ps)             (um2)
====  ===================================================  =========  ========  ========  ========  =====  ======
26    Release 1.3                                          sign-off   +69.4     0         +13.5     0      18,924
====  ===================================================  =========  ========  ========  ========  =====  ======

Release 1.4 adds the saturation status as a change in metal on the routed
1.3 base. Its runs reconnect pins of the base's database and route the
touched nets again, and run 27h is the release's. Slack is sign-off's here,
and the area is the base's, since no cell is added.

====  ===================================================  =========  ========  ========  ========  =====  ======
Run   Record                                               Stage      WNS (ps)  TNS (ps)  Hold      DRC    Area
                                                                                          (ps)             (um2)
====  ===================================================  =========  ========  ========  ========  =====  ======
27a   Release 1.4                                          sign-off   +56.9     0         -20.2     \-     18,924
27b   Release 1.4                                          sign-off   +62.4     0         +12.7     \-     18,924
27c   Release 1.4                                          sign-off   +56.6     0         +9.8      \-     18,924
27d   Release 1.4                                          sign-off   +70.1     0         +13.5     \-     18,924
27e   Release 1.4                                          sign-off   -122.7    -122.7    +13.4     \-     18,924
27f   Release 1.4                                          sign-off   +68.9     0         +13.5     \-     18,924
27g   Release 1.4                                          sign-off   +66.8     0         +13.5     \-     18,924
27h   Release 1.4                                          sign-off   +66.5     0         +13.5     0      18,924
====  ===================================================  =========  ========  ========  ========  =====  ======

Release 2.0 lays the block out again at 625 ps for a 1.6 GHz grade beside
the 1.41 GHz one, with the saturation status in the RTL. Each run is a full
build of the flow, judged by sign-off's slack at 625 ps, and run 28h is the
release's. Slack is sign-off's here. B was judged by the layout tool's
timing alone and G by its hold repair's count, so they have no sign-off
figures.

====  ===================================================  =========  ========  ========  ========  =====  ======
Run   Record                                               Stage      WNS (ps)  TNS (ps)  Hold      DRC    Area
                                                                                          (ps)             (um2)
====  ===================================================  =========  ========  ========  ========  =====  ======
28a   Release 2.0                                          sign-off   +11.2     0         +13.7     \-     19,037
28b   Release 2.0                                          route      \-        \-        \-        0      \-
28c   Release 2.0                                          sign-off   +43.7     0         +12.3     \-     \-
28d   Release 2.0                                          sign-off   +7.2      0         +13.4     \-     \-
28e   Release 2.0                                          sign-off   +18.6     0         +12.7     \-     \-
28f   Release 2.0                                          sign-off   +25.7     0         +14.5     \-     \-
28g   Release 2.0                                          route      \-        \-        \-        0      \-
28h   Release 2.0                                          sign-off   +26.1     0         +14.6     0      18,959
====  ===================================================  =========  ========  ========  ========  =====  ======

Release 3.0 adds the compact layout beside the standard one. Runs 31a to
31f are trial placements and global routes of 2.0's netlist in candidate
outlines of 6, 8, 10 and 12% below the standard die, judged by the placed
setup at 625 ps and the global router's overflow over 2.0's reserves (the
range over the candidates, tracks at the first route and at the end of
global routing). Runs 31g to 31l are full builds of the compact layout,
judged by sign-off's slack at 625 ps; 31l is the release's. Slack of the
trials is the layout tool's placed setup, with the pre-tree skew budget.

====  ===================================================  =========  ==============  ==============  ========  =====
Run   Record                                               Stage      WNS (ps)        Overflow        Hold      DRC
                                                                                      (tracks)        (ps)
====  ===================================================  =========  ==============  ==============  ========  =====
31a   Release 3.0                                          grt        +10.9 to +14.8  11-23 / 17-88   \-        \-
31b   Release 3.0                                          grt        \-              3-12 / 13-92    \-        \-
31c   Release 3.0                                          grt        \-              3-6 / 7-18      \-        \-
31d   Release 3.0                                          grt        +12.5 to +16.8  1-17 / 14-51    \-        \-
31e   Release 3.0                                          grt        +12.5 to +24.7  \-              \-        \-
31f   Release 3.0                                          grt        +14.5 to +24.9  2-6 / 4-28      \-        \-
31g   Release 3.0                                          sign-off   -6.9            \-              \-        \-
31h   Release 3.0                                          sign-off   +12.1           \-              +10.3     \-
31i   Release 3.0                                          sign-off   +32.4           \-              +13.3     \-
31j   Release 3.0                                          sign-off   +21.6           \-              +10.4     \-
31k   Release 3.0                                          sign-off   +21.6           \-              +14.4     \-
31l   Release 3.0                                          sign-off   +21.6           \-              +14.4     0
====  ===================================================  =========  ==============  ==============  ========  =====

Release 3.1 mends three faults of the RTL at order errors and lays out both
layouts again. Runs 37a and 37b are the mended RTL through 3.0's flow, runs
37c and 37d the same with the setup repair on the routed database, and 37e
and 37f the release builds of a clean clone (the layouts of 37c and 37d,
byte for byte), judged by sign-off at 625 ps.

====  ===================================================  =========  ========  ========  ========  =====  ======
Run   Record                                               Stage      WNS (ps)  TNS (ps)  Hold      DRC    Cells
                                                                                          (ps)
====  ===================================================  =========  ========  ========  ========  =====  ======
37a   Release 3.1                                          sign-off   +23.6     0         +14.4     \-     \-
37b   Release 3.1                                          sign-off   +13.7     0         +14.3     \-     \-
37c   Release 3.1                                          sign-off   +29.8     0         +14.4     \-     \-
37d   Release 3.1                                          sign-off   +33.0     0         +14.3     \-     \-
37e   Release 3.1                                          sign-off   +29.8     0         +14.4     0      48,577
37f   Release 3.1                                          sign-off   +33.0     0         +14.3     0      47,629
====  ===================================================  =========  ========  ========  ========  =====  ======

The record below reads the RTL of release 3.1 in simulation and adds no run
of the flow.

====  ===================================================  ===========================================
Run   Record                                               Made by
====  ===================================================  ===========================================
41    Second output guard's cycle count                    a probe beside the bench's ``workload``,
                                                           ``saturation``, ``cadence`` and ``stalls``
                                                           tests, on the RTL at 709 and 625 ps
====  ===================================================  ===========================================
