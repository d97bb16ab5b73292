.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/release.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      69.374                69.374            35.655               35.655
func   TT      149.328               149.328           22.511               22.511
func   FF      190.140               190.140           13.481               13.481
shift  SS      378.602               378.602           35.655               35.655
shift  TT      460.119               460.119           22.511               22.511
shift  FF      503.074               503.074           13.481               13.481
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  =======================================================  ========================================================  ======  ==========  ===============  ======  =========  ========================
Rank  Slack (ps)  Start                                                    End                                                       Depth   Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =======================================================  ========================================================  ======  ==========  ===============  ======  =========  ========================
1     69.4        ``out_ready``                                            ``u_output/pop_ptr[1]/D``                                 5 + 1   200         83 / 17          4       \-         input budget
2     73.7        ``out_ready``                                            ``u_output/u_out_gate/u_cell/ENA``                        2 + 1   105         67 / 33          3       \-         input budget, clock gate
3     76.8        ``out_ready``                                            ``u_output/pop_ptr[2]/D``                                 5 + 1   192         83 / 17          4       \-         input budget
4     77.2        ``out_ready``                                            ``u_output/pop_ptr[0]/D``                                 5 + 1   192         83 / 17          4       \-         input budget
5     88.2        ``u_lane1/g_group[1].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane1/g_group[1].total[31]/D``                        15 + 0  555         100 / 0          3       -16.6      logic depth
6     89.3        ``u_window/history[5][21]/QN``                           ``u_lane1/g_group[1].u_tree/g_edge3[6].g_flop.held/D``    7 + 2   557         94 / 6           12      -14.2      register fan-out
7     90.1        ``u_window/history[3][0]/QN``                            ``u_lane1/g_group[0].u_tree/g_edge3[106].g_flop.held/D``  7 + 0   550         96 / 4           7       -22.8      logic depth
8     90.2        ``u_lane1/g_group[0].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane1/g_group[0].total[31]/D``                        15 + 0  553         100 / 0          3       -16.9      logic depth
9     90.4        ``u_input/hold_macro[2]/QN``                             ``u_input/u_ib6/u_macro/wd_in[3]``                        11 + 2  533         97 / 3           21      -14.3      SRAM setup
10    92.2        ``u_lane0/g_group[0].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane0/g_group[0].total[31]/D``                        15 + 0  552         100 / 0          3       -14.9      logic depth
====  ==========  =======================================================  ========================================================  ======  ==========  ===============  ======  =========  ========================

Worst hold paths, func at FF
----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
1     13.5        ``u_sequencer/macro_read[0]/QN``                           ``u_sequencer/addr_pipe[1][0]/SI``                         0 + 0  37          97 / 3           2       +9.0       short path
2     13.7        ``u_output/g_fifo[3].entry_word[32]/QN``                   ``u_output/g_fifo[3].entry_word[41]/SI``                   0 + 0  30          99 / 1           2       +3.8       short path
3     13.8        ``u_output/owed_reads[2]/QN``                              ``u_output/out_valid/SI``                                  0 + 0  34          99 / 1           3       +6.2       short path
4     14.0        ``u_sequencer/addr_pipe[2][7]/QN``                         ``u_sequencer/addr_pipe[3][2]/SI``                         0 + 0  30          100 / 0          2       +0.9       short path
5     14.3        ``u_sequencer/addr_pipe[2][3]/QN``                         ``u_sequencer/addr_pipe[2][5]/SI``                         0 + 0  30          100 / 0          2       +0.4       short path
6     14.5        ``u_lane1/g_group[1].u_tree/g_edge4[214].g_flop.held/QN``  ``u_lane1/g_group[1].u_tree/g_edge4[120].g_flop.held/SI``  0 + 0  30          100 / 0          3       +3.2       short path
7     14.5        ``u_output/g_fifo[3].entry_word[49]/QN``                   ``u_output/g_fifo[3].entry_word[4]/SI``                    0 + 0  28          100 / 0          2       +1.3       short path
8     14.5        ``u_sequencer/macro_pipe[4][1]/QN``                        ``u_sequencer/macro_pipe[2][0]/SI``                        0 + 0  30          99 / 1           2       +0.5       short path
9     14.6        ``u_lane0/g_group[1].u_tree/g_edge5[8].g_flop.held/QN``    ``u_lane0/g_group[1].u_tree/g_edge5[9].g_flop.held/SI``    0 + 0  28          100 / 0          2       +0.7       short path
10    14.6        ``u_lane1/g_group[1].u_tree/g_edge5[40].g_flop.held/QN``   ``u_lane1/g_group[1].u_tree/g_edge5[41].g_flop.held/SI``   0 + 0  28          100 / 0          2       +0.5       short path
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
1     13.5        ``u_sequencer/macro_read[0]/QN``                           ``u_sequencer/addr_pipe[1][0]/SI``                         0 + 0  37          97 / 3           2       +9.0       short path
2     13.7        ``u_output/g_fifo[3].entry_word[32]/QN``                   ``u_output/g_fifo[3].entry_word[41]/SI``                   0 + 0  30          99 / 1           2       +3.8       short path
3     13.8        ``u_output/owed_reads[2]/QN``                              ``u_output/out_valid/SI``                                  0 + 0  34          99 / 1           3       +6.2       short path
4     14.0        ``u_sequencer/addr_pipe[2][7]/QN``                         ``u_sequencer/addr_pipe[3][2]/SI``                         0 + 0  30          100 / 0          2       +0.9       short path
5     14.3        ``u_sequencer/addr_pipe[2][3]/QN``                         ``u_sequencer/addr_pipe[2][5]/SI``                         0 + 0  30          100 / 0          2       +0.4       short path
6     14.5        ``u_lane1/g_group[1].u_tree/g_edge4[214].g_flop.held/QN``  ``u_lane1/g_group[1].u_tree/g_edge4[120].g_flop.held/SI``  0 + 0  30          100 / 0          3       +3.2       short path
7     14.5        ``u_output/g_fifo[3].entry_word[49]/QN``                   ``u_output/g_fifo[3].entry_word[4]/SI``                    0 + 0  28          100 / 0          2       +1.3       short path
8     14.5        ``u_sequencer/macro_pipe[4][1]/QN``                        ``u_sequencer/macro_pipe[2][0]/SI``                        0 + 0  30          99 / 1           2       +0.5       short path
9     14.6        ``u_lane0/g_group[1].u_tree/g_edge5[8].g_flop.held/QN``    ``u_lane0/g_group[1].u_tree/g_edge5[9].g_flop.held/SI``    0 + 0  28          100 / 0          2       +0.7       short path
10    14.6        ``u_lane1/g_group[1].u_tree/g_edge5[40].g_flop.held/QN``   ``u_lane1/g_group[1].u_tree/g_edge5[41].g_flop.held/SI``   0 + 0  28          100 / 0          2       +0.5       short path
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12799      0             0             24             0 / 0                          88.2
core_clk  SRAM                  1592       0             0             2              0 / 0                          90.4
core_clk  ports                 169        0             0             5              0 / 0                          69.4
cfg_clk   register to register  396        0             0             0              0 / 0                          269.8
cfg_clk   ports                 233        0             0             0              0 / 0                          264.5
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13104      1725          8064          12210          1694 / 6432                    13.5
core_clk  SRAM                  1288       0             394           1263           0 / 0                          24.3
core_clk  ports                 166        1             96            166            1 / 16                         19.4
cfg_clk   register to register  521        40            479           517            40 / 283                       15.0
cfg_clk   ports                 108        0             20            94             0 / 0                          47.6
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13616      1765          8542          12721          1734 / 6715                    13.5
core_clk  SRAM                  1288       0             394           1263           0 / 0                          24.3
core_clk  ports                 298        0             158           289            0 / 16                         20.3
========  ====================  =========  ============  ============  =============  =============================  ==========
