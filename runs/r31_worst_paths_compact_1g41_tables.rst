.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/ccf_compact.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      105.585               105.585           32.557               32.557
func   TT      183.021               183.021           20.550               20.550
func   FF      209.541               209.541           14.408               14.408
shift  SS      365.342               365.342           32.557               32.557
shift  TT      447.549               447.549           20.550               20.550
shift  FF      492.710               492.710           14.408               14.408
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  ===================================  ========================================================  =====  ==========  ===============  ======  =========  ================
Rank  Slack (ps)  Start                                End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ===================================  ========================================================  =====  ==========  ===============  ======  =========  ================
1     105.6       ``u_window/history[7][2]/QN``        ``u_lane0/g_group[1].u_tree/g_edge3[132].g_flop.held/D``  7 + 1  521         96 / 4           24      -31.1      register fan-out
2     105.7       ``u_lane0/g_group[0].taps[231]/QN``  ``u_lane0/g_group[0].u_tree/g_edge3[107].g_flop.held/D``  7 + 0  543         97 / 3           16      -20.4      register fan-out
3     109.9       ``u_window/history[4][25]/QN``       ``u_lane0/g_group[1].u_tree/g_edge3[139].g_flop.held/D``  7 + 2  518         97 / 3           12      -30.2      register fan-out
4     111.5       ``u_window/history[4][25]/QN``       ``u_lane0/g_group[1].u_tree/g_edge3[10].g_flop.held/D``   7 + 3  525         97 / 3           12      -30.2      register fan-out
5     112.1       ``u_window/history[1][24]/QN``       ``u_lane0/g_group[1].u_tree/g_edge3[82].g_flop.held/D``   7 + 1  529         98 / 2           12      -27.0      register fan-out
6     112.3       ``u_window/history[5][15]/QN``       ``u_lane0/g_group[1].u_tree/g_edge3[52].g_flop.held/D``   7 + 0  515         97 / 3           14      -30.9      register fan-out
7     112.7       ``u_lane0/g_group[0].taps[231]/QN``  ``u_lane0/g_group[0].u_tree/g_edge3[620].g_flop.held/D``  6 + 0  528         97 / 3           16      -20.6      register fan-out
8     112.9       ``u_window/history[1][22]/QN``       ``u_lane0/g_group[1].u_tree/g_edge3[81].g_flop.held/D``   9 + 1  532         97 / 3           12      -22.5      register fan-out
9     113.5       ``u_window/history[5][1]/QN``        ``u_lane0/g_group[1].u_tree/g_edge3[73].g_flop.held/D``   7 + 1  522         96 / 4           18      -29.2      register fan-out
10    115.1       ``u_window/history[2][24]/QN``       ``u_lane0/g_group[1].u_tree/g_edge3[80].g_flop.held/D``   7 + 1  524         95 / 5           12      -26.1      register fan-out
====  ==========  ===================================  ========================================================  =====  ==========  ===============  ======  =========  ================

Worst hold paths, func at FF
----------------------------

====  ==========  ========================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                     End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
1     14.4        ``beat_data[35]/QN``                                      ``beat_data[36]/SI``                                      0 + 0  28          100 / 0          2       +0.7       short path
2     14.4        ``u_lane1/g_group[0].u_tree/g_edge4[34].g_flop.held/QN``  ``u_lane1/g_group[0].u_tree/g_edge5[14].g_flop.held/SI``  0 + 0  40          96 / 4           3       +13.6      short path
3     14.6        ``u_lane1/g_group[0].taps[253]/QN``                       ``u_lane1/g_group[0].taps[148]/SI``                       0 + 0  33          98 / 2           3       +3.3       short path
4     14.6        ``u_window/history[4][14]/QN``                            ``u_window/history[4][22]/SI``                            0 + 0  27          99 / 1           2       +0.5       short path
5     14.7        ``u_output/g_fifo[3].entry_word[4]/QN``                   ``u_output/g_fifo[3].entry_word[50]/SI``                  0 + 0  28          100 / 0          2       +0.5       short path
6     14.7        ``u_input/write_data[54]/QN``                             ``u_input/write_data[55]/SI``                             0 + 0  27          100 / 0          2       +0.2       short path
7     14.7        ``u_lane0/g_group[0].taps[256]/QN``                       ``u_lane0/g_group[0].taps[258]/SI``                       0 + 0  30          99 / 1           3       +0.1       short path
8     14.8        ``beat_data[48]/QN``                                      ``beat_data[49]/SI``                                      0 + 0  28          100 / 0          2       +0.2       short path
9     14.8        ``u_output/g_fifo[3].entry_word[27]/QN``                  ``u_output/g_fifo[3].entry_word[28]/SI``                  0 + 0  28          100 / 0          2       +0.2       short path
10    14.8        ``u_taps/next_taps[114]/QN``                              ``u_taps/next_taps[115]/SI``                              0 + 0  28          100 / 0          2       +0.1       short path
====  ==========  ========================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  ========================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                     End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
1     14.4        ``beat_data[35]/QN``                                      ``beat_data[36]/SI``                                      0 + 0  28          100 / 0          2       +0.7       short path
2     14.4        ``u_lane1/g_group[0].u_tree/g_edge4[34].g_flop.held/QN``  ``u_lane1/g_group[0].u_tree/g_edge5[14].g_flop.held/SI``  0 + 0  40          96 / 4           3       +13.6      short path
3     14.6        ``u_lane1/g_group[0].taps[253]/QN``                       ``u_lane1/g_group[0].taps[148]/SI``                       0 + 0  33          98 / 2           3       +3.3       short path
4     14.6        ``u_window/history[4][14]/QN``                            ``u_window/history[4][22]/SI``                            0 + 0  27          99 / 1           2       +0.5       short path
5     14.7        ``u_output/g_fifo[3].entry_word[4]/QN``                   ``u_output/g_fifo[3].entry_word[50]/SI``                  0 + 0  28          100 / 0          2       +0.5       short path
6     14.7        ``u_input/write_data[54]/QN``                             ``u_input/write_data[55]/SI``                             0 + 0  27          100 / 0          2       +0.2       short path
7     14.7        ``u_lane0/g_group[0].taps[256]/QN``                       ``u_lane0/g_group[0].taps[258]/SI``                       0 + 0  30          99 / 1           3       +0.1       short path
8     14.8        ``beat_data[48]/QN``                                      ``beat_data[49]/SI``                                      0 + 0  28          100 / 0          2       +0.2       short path
9     14.8        ``u_output/g_fifo[3].entry_word[27]/QN``                  ``u_output/g_fifo[3].entry_word[28]/SI``                  0 + 0  28          100 / 0          2       +0.2       short path
10    14.8        ``u_taps/next_taps[114]/QN``                              ``u_taps/next_taps[115]/SI``                              0 + 0  28          100 / 0          2       +0.1       short path
====  ==========  ========================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12545      0             0             0              0 / 0                          105.6
core_clk  SRAM                  1797       0             0             0              0 / 0                          140.1
core_clk  ports                 237        0             0             0              0 / 0                          124.2
cfg_clk   register to register  532        0             0             0              0 / 0                          227.5
cfg_clk   ports                 97         0             0             0              0 / 0                          256.1
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13054      2176          8081          12292          2167 / 6496                    14.4
core_clk  SRAM                  1288       0             257           1265           0 / 0                          20.6
core_clk  ports                 235        13            190           235            8 / 16                         14.9
cfg_clk   register to register  521        61            484           519            61 / 279                       15.5
cfg_clk   ports                 108        0             49            100            0 / 0                          34.3
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13569      2237          8562          12805          2228 / 6775                    14.4
core_clk  SRAM                  1288       0             257           1265           0 / 0                          20.6
core_clk  ports                 364        25            241           354            8 / 16                         14.8
========  ====================  =========  ============  ============  =============  =============================  ==========
