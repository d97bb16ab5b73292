.. Written by scripts/path_summary (make worst_paths) from the sign-off run in /var/cache/rel31-build/signoff/ccf_compact_1g6.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      33.002                33.002            33.057               33.057
func   TT      86.835                86.835            21.841               21.841
func   FF      110.147               110.147           14.261               14.261
shift  SS      277.387               277.387           33.057               33.057
shift  TT      362.987               362.987           21.841               21.841
shift  FF      408.791               408.791           14.261               14.261
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  =========================================================  ========================================================  =====  ==========  ===============  ======  =========  ================
Rank  Slack (ps)  Start                                                      End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  ========================================================  =====  ==========  ===============  ======  =========  ================
1     33.0        ``out_ready``                                              ``u_output/out_data[16]/D``                               3 + 2  160         79 / 21          22      \-         input budget
2     33.2        ``u_window/history[2][7]/QN``                              ``u_lane0/g_group[0].u_tree/g_edge3[7].g_flop.held/D``    7 + 2  524         98 / 2           12      -24.8      register fan-out
3     34.2        ``u_window/history[2][22]/QN``                             ``u_lane1/g_group[0].u_tree/g_edge3[171].g_flop.held/D``  7 + 1  521         91 / 9           12      -21.5      register fan-out
4     34.3        ``u_lane1/g_group[0].u_tree/g_edge3[340].g_flop.held/QN``  ``u_lane1/g_group[0].u_tree/g_edge4[20].g_flop.held/D``   5 + 0  499         99 / 1           2       -37.8      logic depth
5     36.2        ``u_window/history[1][8]/QN``                              ``u_lane1/g_group[0].u_tree/g_edge3[299].g_flop.held/D``  7 + 1  511         97 / 3           13      -29.1      register fan-out
6     37.6        ``u_window/history[4][3]/QN``                              ``u_lane1/g_group[0].u_tree/g_edge3[75].g_flop.held/D``   9 + 1  520         97 / 3           24      -25.9      register fan-out
7     37.9        ``u_window/history[1][8]/QN``                              ``u_lane1/g_group[0].u_tree/g_edge3[47].g_flop.held/D``   7 + 1  516         98 / 2           13      -28.3      register fan-out
8     38.0        ``u_window/history[1][15]/QN``                             ``u_lane1/g_group[0].u_tree/g_edge3[87].g_flop.held/D``   8 + 0  517         97 / 3           13      -20.3      register fan-out
9     38.0        ``u_lane1/g_group[0].u_tree/g_edge3[558].g_flop.held/QN``  ``u_lane1/g_group[0].u_tree/g_edge4[14].g_flop.held/D``   5 + 0  501         99 / 1           2       -36.1      logic depth
10    38.6        ``u_window/history[7][26]/QN``                             ``u_lane1/g_group[0].u_tree/g_edge3[83].g_flop.held/D``   7 + 2  521         97 / 3           13      -23.0      register fan-out
====  ==========  =========================================================  ========================================================  =====  ==========  ===============  ======  =========  ================

Worst hold paths, func at FF
----------------------------

====  ==========  ==========================================================  ==========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                       End                                                         Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ==========================================================  ==========================================================  =====  ==========  ===============  ======  =========  ==========
1     14.3        ``u_lane0/g_group[1].u_tree/g_edge3[1068].g_flop.held/QN``  ``u_lane0/g_group[1].u_tree/g_edge3[1008].g_flop.held/SI``  0 + 0  34          99 / 1           2       +5.8       short path
2     14.5        ``u_lane1/g_group[0].taps[246]/QN``                         ``u_lane1/g_group[0].taps[247]/SI``                         0 + 0  30          98 / 2           3       +0.5       short path
3     14.6        ``u_lane0/g_group[1].taps[154]/QN``                         ``u_lane0/g_group[1].taps[156]/SI``                         0 + 0  28          100 / 0          3       +0.4       short path
4     14.6        ``u_output/g_fifo[0].entry_word[35]/QN``                    ``u_output/g_fifo[0].entry_word[3]/SI``                     0 + 0  30          99 / 1           2       +2.8       short path
5     14.7        ``u_lane1/g_group[1].taps[133]/QN``                         ``u_lane1/g_group[1].taps[150]/SI``                         0 + 0  30          100 / 0          3       -0.0       short path
6     14.7        ``u_taps/next_taps[148]/QN``                                ``u_taps/next_taps[149]/SI``                                0 + 0  31          100 / 0          2       +3.3       short path
7     14.7        ``u_lane0/g_group[1].taps[269]/QN``                         ``u_lane0/g_group[1].taps[268]/SI``                         0 + 0  29          100 / 0          2       +1.2       short path
8     14.7        ``u_lane0/g_group[1].taps[258]/QN``                         ``u_lane0/g_group[1].taps[259]/SI``                         0 + 0  30          100 / 0          3       +0.2       short path
9     14.7        ``beat_data[29]/QN``                                        ``beat_data[2]/SI``                                         0 + 0  28          100 / 0          2       +0.3       short path
10    14.7        ``beat_data[8]/QN``                                         ``beat_data[9]/SI``                                         0 + 0  28          100 / 0          2       +0.2       short path
====  ==========  ==========================================================  ==========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  ==========================================================  ==========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                       End                                                         Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ==========================================================  ==========================================================  =====  ==========  ===============  ======  =========  ==========
1     14.3        ``u_lane0/g_group[1].u_tree/g_edge3[1068].g_flop.held/QN``  ``u_lane0/g_group[1].u_tree/g_edge3[1008].g_flop.held/SI``  0 + 0  34          99 / 1           2       +5.8       short path
2     14.5        ``u_lane1/g_group[0].taps[246]/QN``                         ``u_lane1/g_group[0].taps[247]/SI``                         0 + 0  30          98 / 2           3       +0.5       short path
3     14.6        ``u_lane0/g_group[1].taps[154]/QN``                         ``u_lane0/g_group[1].taps[156]/SI``                         0 + 0  28          100 / 0          3       +0.4       short path
4     14.6        ``u_output/g_fifo[0].entry_word[35]/QN``                    ``u_output/g_fifo[0].entry_word[3]/SI``                     0 + 0  30          99 / 1           2       +2.8       short path
5     14.7        ``u_lane1/g_group[1].taps[133]/QN``                         ``u_lane1/g_group[1].taps[150]/SI``                         0 + 0  30          100 / 0          3       -0.0       short path
6     14.7        ``u_taps/next_taps[148]/QN``                                ``u_taps/next_taps[149]/SI``                                0 + 0  31          100 / 0          2       +3.3       short path
7     14.7        ``u_lane0/g_group[1].taps[269]/QN``                         ``u_lane0/g_group[1].taps[268]/SI``                         0 + 0  29          100 / 0          2       +1.2       short path
8     14.7        ``u_lane0/g_group[1].taps[258]/QN``                         ``u_lane0/g_group[1].taps[259]/SI``                         0 + 0  30          100 / 0          3       +0.2       short path
9     14.7        ``beat_data[29]/QN``                                        ``beat_data[2]/SI``                                         0 + 0  28          100 / 0          2       +0.3       short path
10    14.7        ``beat_data[8]/QN``                                         ``beat_data[9]/SI``                                         0 + 0  28          100 / 0          2       +0.2       short path
====  ==========  ==========================================================  ==========================================================  =====  ==========  ===============  ======  =========  ==========

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12741      0             70            1728           0 / 0                          33.2
core_clk  SRAM                  1601       0             0             117            0 / 0                          61.6
core_clk  ports                 237        0             6             164            0 / 1                          33.0
cfg_clk   register to register  333        0             0             0              0 / 0                          118.3
cfg_clk   ports                 296        0             0             71             0 / 0                          85.9
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13054      1989          8251          12326          1980 / 6494                    14.3
core_clk  SRAM                  1288       0             246           1239           0 / 0                          27.2
core_clk  ports                 235        10            206           235            5 / 16                         15.9
cfg_clk   register to register  518        62            472           517            62 / 256                       15.0
cfg_clk   ports                 111        0             51            100            0 / 0                          34.9
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13568      2050          8722          12839          2041 / 6750                    14.3
core_clk  SRAM                  1288       0             246           1239           0 / 0                          27.2
core_clk  ports                 365        21            262           356            5 / 16                         16.2
========  ====================  =========  ============  ============  =============  =============================  ==========
