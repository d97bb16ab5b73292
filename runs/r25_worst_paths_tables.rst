.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/release.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      79.036                79.036            38.796               38.796
func   TT      152.803               152.803           23.602               23.602
func   FF      192.715               192.715           15.439               15.439
shift  SS      361.187               361.187           38.796               38.796
shift  TT      446.301               446.301           23.602               23.602
shift  FF      491.591               491.591           14.710               14.710
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  =======================================================  =======================================================  ======  ==========  ===============  ======  =========  ========================
Rank  Slack (ps)  Start                                                    End                                                      Depth   Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =======================================================  =======================================================  ======  ==========  ===============  ======  =========  ========================
1     79.0        ``out_ready``                                            ``u_output/u_out_gate/u_cell/ENA``                       2 + 1   103         68 / 32          3       \-         input budget, clock gate
2     80.2        ``out_ready``                                            ``u_output/pop_ptr[1]/D``                                5 + 1   183         82 / 18          4       \-         input budget
3     83.7        ``u_lane1/g_group[1].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane1/g_group[1].total[31]/D``                       15 + 0  558         100 / 0          3       -15.9      logic depth
4     84.6        ``out_ready``                                            ``u_output/pop_ptr[2]/D``                                5 + 1   178         84 / 16          4       \-         input budget
5     84.9        ``out_ready``                                            ``u_output/pop_ptr[0]/D``                                5 + 1   178         84 / 16          4       \-         input budget
6     85.0        ``u_window/history[5][1]/QN``                            ``u_lane1/g_group[1].u_tree/g_edge3[38].g_flop.held/D``  7 + 1   545         95 / 5           20      -35.0      register fan-out
7     85.8        ``u_window/history[5][19]/QN``                           ``u_lane1/g_group[1].u_tree/g_edge3[5].g_flop.held/D``   7 + 1   540         97 / 3           12      -34.8      register fan-out
8     86.4        ``u_window/history[5][1]/QN``                            ``u_lane1/g_group[1].u_tree/g_edge3[37].g_flop.held/D``  7 + 1   533         95 / 5           20      -35.6      register fan-out
9     86.9        ``u_window/history[5][10]/QN``                           ``u_lane0/g_group[0].u_tree/g_edge3[12].g_flop.held/D``  7 + 1   538         98 / 2           16      -37.3      register fan-out
10    88.1        ``u_window/history[0][22]/QN``                           ``u_lane1/g_group[1].u_tree/g_edge3[81].g_flop.held/D``  7 + 1   538         99 / 1           9       -39.4      register fan-out
====  ==========  =======================================================  =======================================================  ======  ==========  ===============  ======  =========  ========================

Worst hold paths, func at FF
----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
1     15.4        ``u_round/ob_wdata[33]/QN``                                ``u_round/ob_wdata[34]/SI``                                0 + 0  27          100 / 0          2       +0.1       short path
2     15.5        ``u_round/ob_wdata[34]/QN``                                ``u_round/ob_wdata[36]/SI``                                0 + 0  27          100 / 0          2       +0.1       short path
3     16.0        ``u_input/row0_gain[1]/QN``                                ``u_sequencer/tag_store[1][10]/SI``                        0 + 1  48          97 / 3           33      +19.8      short path
4     16.0        ``u_lane0/g_group[0].u_tree/g_edge5[62].g_flop.held/QN``   ``u_sequencer/addr_pipe[7][3]/SI``                         0 + 0  37          96 / 4           3       +7.3       short path
5     16.5        ``u_input/hold_data[7]/QN``                                ``u_lane1/g_group[1].u_tree/g_edge4[210].g_flop.held/SI``  0 + 0  41          99 / 1           3       +11.3      short path
6     16.7        ``u_lane0/g_group[0].u_tree/g_edge4[135].g_flop.held/QN``  ``u_lane0/g_group[0].u_tree/g_edge3[134].g_flop.held/SI``  0 + 0  40          98 / 2           2       +9.5       short path
7     16.8        ``u_input/write_data[56]/QN``                              ``u_input/write_data[35]/SI``                              0 + 0  29          100 / 0          2       +0.1       short path
8     17.2        ``u_input/row0_gain[0]/QN``                                ``u_sequencer/tag_store[1][3]/SI``                         0 + 1  49          98 / 2           33      +19.6      short path
9     17.5        ``u_lane0/g_group[1].total[21]/QN``                        ``u_lane0/g_group[1].total[24]/SI``                        0 + 0  30          100 / 0          3       +0.2       short path
10    17.5        ``u_taps/bank_addr[1]/QN``                                 ``u_taps/u_tb1/u_macro/addr_in[1]``                        1 + 3  84          96 / 4           2       +8.1       SRAM hold
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ============
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ============
1     14.7        ``s_axi_wdata[8]``                                         ``u_regs/write_data[8]/D``                                 1 + 3  57          92 / 8           1       \-         input budget
2     15.4        ``u_round/ob_wdata[33]/QN``                                ``u_round/ob_wdata[34]/SI``                                0 + 0  27          100 / 0          2       +0.1       short path
3     15.5        ``u_round/ob_wdata[34]/QN``                                ``u_round/ob_wdata[36]/SI``                                0 + 0  27          100 / 0          2       +0.1       short path
4     16.0        ``u_input/row0_gain[1]/QN``                                ``u_sequencer/tag_store[1][10]/SI``                        0 + 1  48          97 / 3           33      +19.8      short path
5     16.0        ``u_lane0/g_group[0].u_tree/g_edge5[62].g_flop.held/QN``   ``u_sequencer/addr_pipe[7][3]/SI``                         0 + 0  37          96 / 4           3       +7.3       short path
6     16.5        ``u_input/hold_data[7]/QN``                                ``u_lane1/g_group[1].u_tree/g_edge4[210].g_flop.held/SI``  0 + 0  41          99 / 1           3       +11.3      short path
7     16.7        ``u_lane0/g_group[0].u_tree/g_edge4[135].g_flop.held/QN``  ``u_lane0/g_group[0].u_tree/g_edge3[134].g_flop.held/SI``  0 + 0  40          98 / 2           2       +9.5       short path
8     16.8        ``u_input/write_data[56]/QN``                              ``u_input/write_data[35]/SI``                              0 + 0  29          100 / 0          2       +0.1       short path
9     17.2        ``u_input/row0_gain[0]/QN``                                ``u_sequencer/tag_store[1][3]/SI``                         0 + 1  49          98 / 2           33      +19.6      short path
10    17.5        ``u_lane0/g_group[1].total[21]/QN``                        ``u_lane0/g_group[1].total[24]/SI``                        0 + 0  30          100 / 0          3       +0.2       short path
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ============

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12763      0             0             60             0 / 0                          83.7
core_clk  SRAM                  1628       0             0             0              0 / 0                          105.1
core_clk  ports                 169        0             0             4              0 / 0                          79.0
cfg_clk   register to register  406        0             0             0              0 / 0                          244.7
cfg_clk   ports                 223        0             0             0              0 / 0                          262.6
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13104      173           8236          12228          159 / 6447                     15.4
core_clk  SRAM                  1288       3             575           1229           0 / 0                          17.5
core_clk  ports                 166        1             94            166            1 / 16                         19.4
cfg_clk   register to register  540        1             483           525            1 / 282                        19.4
cfg_clk   ports                 89         0             49            86             0 / 0                          32.8
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13620      174           8717          12742          160 / 6729                     15.4
core_clk  SRAM                  1288       3             575           1229           0 / 0                          17.5
core_clk  ports                 294        10            149           283            1 / 16                         14.7
========  ====================  =========  ============  ============  =============  =============================  ==========
