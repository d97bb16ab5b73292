.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/ccf_eco.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      66.515                66.515            35.655               35.655
func   TT      147.583               147.583           22.511               22.511
func   FF      189.855               189.855           13.518               13.518
shift  SS      378.479               378.479           35.655               35.655
shift  TT      459.675               459.675           22.511               22.511
shift  FF      502.664               502.664           13.518               13.518
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  =======================================================  ======================================================  ======  ==========  ===============  ======  =========  ========================
Rank  Slack (ps)  Start                                                    End                                                     Depth   Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =======================================================  ======================================================  ======  ==========  ===============  ======  =========  ========================
1     66.5        ``spare_32_flop1/QN``                                    ``spare_15_flop1/D``                                    7 + 2   570         86 / 14          4       -19.6      register fan-out
2     67.9        ``out_ready``                                            ``u_output/pop_ptr[1]/D``                               5 + 1   202         83 / 17          4       \-         input budget
3     72.0        ``out_ready``                                            ``u_output/u_out_gate/u_cell/ENA``                      2 + 1   106         67 / 33          3       \-         input budget, clock gate
4     75.4        ``out_ready``                                            ``u_output/pop_ptr[2]/D``                               5 + 1   194         83 / 17          4       \-         input budget
5     75.7        ``out_ready``                                            ``u_output/pop_ptr[0]/D``                               5 + 1   194         83 / 17          4       \-         input budget
6     87.7        ``u_lane1/g_group[1].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane1/g_group[1].total[31]/D``                      15 + 0  555         100 / 0          3       -16.6      logic depth
7     88.6        ``u_window/history[5][21]/QN``                           ``u_lane1/g_group[1].u_tree/g_edge3[6].g_flop.held/D``  7 + 2   558         94 / 6           12      -14.3      register fan-out
8     89.4        ``u_lane1/g_group[0].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane1/g_group[0].total[31]/D``                      15 + 0  554         100 / 0          3       -16.9      logic depth
9     89.4        ``u_taps/read_bank/QN``                                  ``u_taps/next_taps[87]/D``                              8 + 2   521         95 / 5           40      -46.6      register fan-out
10    89.5        ``u_input/hold_macro[2]/QN``                             ``u_input/u_ib6/u_macro/wd_in[3]``                      11 + 2  534         97 / 3           21      -14.3      SRAM setup
====  ==========  =======================================================  ======================================================  ======  ==========  ===============  ======  =========  ========================

Worst hold paths, func at FF
----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
1     13.5        ``u_sequencer/macro_read[0]/QN``                           ``u_sequencer/addr_pipe[1][0]/SI``                         0 + 0  37          97 / 3           2       +9.1       short path
2     13.7        ``u_output/g_fifo[3].entry_word[32]/QN``                   ``u_output/g_fifo[3].entry_word[41]/SI``                   0 + 0  30          99 / 1           2       +3.9       short path
3     13.8        ``u_output/owed_reads[2]/QN``                              ``u_output/out_valid/SI``                                  0 + 0  34          99 / 1           3       +6.2       short path
4     14.0        ``u_sequencer/addr_pipe[2][7]/QN``                         ``u_sequencer/addr_pipe[3][2]/SI``                         0 + 0  30          100 / 0          2       +0.9       short path
5     14.3        ``u_sequencer/addr_pipe[2][3]/QN``                         ``u_sequencer/addr_pipe[2][5]/SI``                         0 + 0  30          100 / 0          2       +0.4       short path
6     14.5        ``u_lane1/g_group[1].u_tree/g_edge4[214].g_flop.held/QN``  ``u_lane1/g_group[1].u_tree/g_edge4[120].g_flop.held/SI``  0 + 0  30          99 / 1           3       +3.2       short path
7     14.5        ``u_output/g_fifo[3].entry_word[49]/QN``                   ``u_output/g_fifo[3].entry_word[4]/SI``                    0 + 0  28          100 / 0          2       +1.1       short path
8     14.5        ``u_sequencer/macro_pipe[4][1]/QN``                        ``u_sequencer/macro_pipe[2][0]/SI``                        0 + 0  30          99 / 1           2       +0.5       short path
9     14.6        ``u_lane0/g_group[1].u_tree/g_edge5[8].g_flop.held/QN``    ``u_lane0/g_group[1].u_tree/g_edge5[9].g_flop.held/SI``    0 + 0  28          100 / 0          2       +0.6       short path
10    14.6        ``u_lane1/g_group[1].u_tree/g_edge5[40].g_flop.held/QN``   ``u_lane1/g_group[1].u_tree/g_edge5[41].g_flop.held/SI``   0 + 0  28          100 / 0          2       +0.6       short path
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
1     13.5        ``u_sequencer/macro_read[0]/QN``                           ``u_sequencer/addr_pipe[1][0]/SI``                         0 + 0  37          97 / 3           2       +9.1       short path
2     13.7        ``u_output/g_fifo[3].entry_word[32]/QN``                   ``u_output/g_fifo[3].entry_word[41]/SI``                   0 + 0  30          99 / 1           2       +3.9       short path
3     13.8        ``u_output/owed_reads[2]/QN``                              ``u_output/out_valid/SI``                                  0 + 0  34          99 / 1           3       +6.2       short path
4     14.0        ``u_sequencer/addr_pipe[2][7]/QN``                         ``u_sequencer/addr_pipe[3][2]/SI``                         0 + 0  30          100 / 0          2       +0.9       short path
5     14.3        ``u_sequencer/addr_pipe[2][3]/QN``                         ``u_sequencer/addr_pipe[2][5]/SI``                         0 + 0  30          100 / 0          2       +0.4       short path
6     14.5        ``u_lane1/g_group[1].u_tree/g_edge4[214].g_flop.held/QN``  ``u_lane1/g_group[1].u_tree/g_edge4[120].g_flop.held/SI``  0 + 0  30          99 / 1           3       +3.2       short path
7     14.5        ``u_output/g_fifo[3].entry_word[49]/QN``                   ``u_output/g_fifo[3].entry_word[4]/SI``                    0 + 0  28          100 / 0          2       +1.1       short path
8     14.5        ``u_sequencer/macro_pipe[4][1]/QN``                        ``u_sequencer/macro_pipe[2][0]/SI``                        0 + 0  30          99 / 1           2       +0.5       short path
9     14.6        ``u_lane0/g_group[1].u_tree/g_edge5[8].g_flop.held/QN``    ``u_lane0/g_group[1].u_tree/g_edge5[9].g_flop.held/SI``    0 + 0  28          100 / 0          2       +0.6       short path
10    14.6        ``u_lane1/g_group[1].u_tree/g_edge5[40].g_flop.held/QN``   ``u_lane1/g_group[1].u_tree/g_edge5[41].g_flop.held/SI``   0 + 0  28          100 / 0          2       +0.6       short path
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12818      0             0             30             0 / 0                          66.5
core_clk  SRAM                  1592       0             0             2              0 / 0                          89.5
core_clk  ports                 169        0             0             5              0 / 0                          67.9
cfg_clk   register to register  428        0             0             0              0 / 0                          154.9
cfg_clk   ports                 201        0             0             0              0 / 0                          264.7
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13123      1702          8076          12226          1671 / 6438                    13.5
core_clk  SRAM                  1288       0             386           1263           0 / 0                          26.2
core_clk  ports                 166        1             99            166            1 / 16                         19.7
cfg_clk   register to register  517        40            479           515            40 / 282                       15.0
cfg_clk   ports                 112        0             21            95             0 / 0                          47.3
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13634      1741          8554          12736          1710 / 6720                    13.5
core_clk  SRAM                  1288       0             386           1263           0 / 0                          26.2
core_clk  ports                 299        0             155           290            0 / 15                         20.0
========  ====================  =========  ============  ============  =============  =============================  ==========
