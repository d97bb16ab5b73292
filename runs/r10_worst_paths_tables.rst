.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/release.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      50.077                50.077            23.885               23.885
func   TT      133.790               133.790           20.424               20.424
func   FF      176.641               176.641           13.452               13.452
shift  SS      373.514               373.514           9.774                9.774
shift  TT      455.947               455.947           8.901                8.901
shift  FF      500.969               500.969           10.967               10.967
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  =======================================================  ========================================================  ======  ==========  ===============  ======  =========  ========================
Rank  Slack (ps)  Start                                                    End                                                       Depth   Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =======================================================  ========================================================  ======  ==========  ===============  ======  =========  ========================
1     50.1        ``out_ready``                                            ``u_output/u_out_gate/u_cell/ENA``                        3 + 1   126         69 / 31          3       \-         input budget, clock gate
2     65.1        ``out_ready``                                            ``u_output/pop_ptr[1]/D``                                 6 + 1   207         81 / 19          4       \-         input budget
3     67.0        ``scan_in[1]``                                           ``u_input/hold_data[62]/SI``                              0 + 3   201         67 / 33          1       \-         input budget
4     68.2        ``out_ready``                                            ``u_output/out_valid/D``                                  5 + 3   203         81 / 19          3       \-         input budget
5     69.3        ``u_lane0/g_group[0].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane0/g_group[0].total[28]/D``                        18 + 1  585         98 / 2           3       -7.1       logic depth
6     70.2        ``u_lane0/g_group[0].u_tree/g_edge5[5].g_flop.held/QN``  ``u_lane0/g_group[0].total[29]/D``                        18 + 1  585         98 / 2           3       -7.1       logic depth
7     71.0        ``u_window/history[0][3]/QN``                            ``u_lane1/g_group[1].u_tree/g_edge3[76].g_flop.held/D``   7 + 2   559         89 / 11          16      -29.3      register fan-out
8     71.1        ``out_ready``                                            ``u_output/pop_ptr[0]/D``                                 6 + 1   208         81 / 19          4       \-         input budget
9     71.5        ``u_window/history[5][11]/QN``                           ``u_lane1/g_group[0].u_tree/g_edge3[176].g_flop.held/D``  7 + 2   577         89 / 11          14      -10.7      register fan-out
10    71.7        ``u_window/history[7][22]/QN``                           ``u_lane1/g_group[1].u_tree/g_edge3[6].g_flop.held/D``    9 + 0   565         94 / 6           14      -23.0      register fan-out
====  ==========  =======================================================  ========================================================  ======  ==========  ===============  ======  =========  ========================

Worst hold paths, func at FF
----------------------------

====  ==========  ========================================================  =======================================================  =====  ==========  ===============  ======  =========  ============
Rank  Slack (ps)  Start                                                     End                                                      Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================================  =======================================================  =====  ==========  ===============  ======  =========  ============
1     13.4        ``scan_in[4]``                                            ``u_lane1/g_group[1].u_tree/g_edge4[0].g_flop.held/SI``  0 + 3  56          79 / 21          1       \-         input budget
2     13.6        ``u_lane0/g_group[1].u_tree/g_edge5[29].g_flop.held/QN``  ``u_window/history[8][19]/SI``                           0 + 0  42          98 / 2           3       +14.1      short path
3     15.1        ``u_round/ob_wdata[53]/QN``                               ``u_output/u_ob2/u_macro/wd_in[53]``                     1 + 1  76          63 / 37          3       +2.7       SRAM hold
4     15.5        ``u_round/ob_wdata[30]/QN``                               ``u_round/ob_wdata[26]/SI``                              0 + 0  28          100 / 0          2       +0.0       short path
5     15.6        ``u_round/ob_wdata[57]/QN``                               ``u_round/ob_wdata[58]/SI``                              0 + 0  28          100 / 0          2       +0.1       short path
6     15.8        ``u_round/ob_wdata[59]/QN``                               ``u_round/ob_wdata[60]/SI``                              0 + 0  28          100 / 0          2       +0.1       short path
7     15.8        ``u_round/ob_wdata[53]/QN``                               ``u_output/u_ob3/u_macro/wd_in[53]``                     1 + 1  76          63 / 37          3       +2.5       SRAM hold
8     16.3        ``u_round/ob_wdata[60]/QN``                               ``u_round/ob_wdata[61]/SI``                              0 + 0  29          100 / 0          2       +0.1       short path
9     16.8        ``u_output/fetch_addr[6]/QN``                             ``u_output/u_ob3/u_macro/addr_in[6]``                    1 + 0  70          96 / 4           4       -4.6       SRAM hold
10    16.9        ``u_round/ob_wdata[16]/QN``                               ``u_round/ob_wdata[21]/SI``                              0 + 0  29          100 / 0          2       +0.0       short path
====  ==========  ========================================================  =======================================================  =====  ==========  ===============  ======  =========  ============

Worst hold paths, shift at TT
-----------------------------

====  ==========  ========================================================  ===========================  =====  ==========  ===============  ======  =========  ============
Rank  Slack (ps)  Start                                                     End                          Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================================  ===========================  =====  ==========  ===============  ======  =========  ============
1     8.9         ``s_axi_wdata[17]``                                       ``u_regs/write_data[17]/D``  1 + 1  57          78 / 22          1       \-         input budget
2     14.1        ``s_axi_wdata[19]``                                       ``u_regs/write_data[19]/D``  1 + 1  62          81 / 19          1       \-         input budget
3     14.4        ``s_axi_wdata[16]``                                       ``u_regs/write_data[16]/D``  1 + 1  63          80 / 20          1       \-         input budget
4     14.7        ``u_lane0/g_group[0].taps[107]/QN``                       ``u_regs/stage[2][23]/SI``   0 + 1  62          93 / 7           3       +33.5      clock skew
5     14.8        ``s_axi_araddr[10]``                                      ``u_regs/read_index[8]/D``   1 + 1  62          79 / 21          1       \-         input budget
6     15.3        ``s_axi_wdata[23]``                                       ``u_regs/write_data[23]/D``  1 + 1  63          81 / 19          1       \-         input budget
7     15.3        ``s_axi_wdata[18]``                                       ``u_regs/write_data[18]/D``  1 + 1  64          81 / 19          1       \-         input budget
8     16.5        ``s_axi_wdata[4]``                                        ``u_regs/write_data[4]/D``   1 + 2  64          87 / 13          1       \-         input budget
9     16.6        ``s_axi_araddr[3]``                                       ``u_regs/read_index[1]/D``   1 + 2  66          87 / 13          1       \-         input budget
10    17.5        ``u_lane1/g_group[1].u_tree/g_edge5[12].g_flop.held/QN``  ``u_regs/read_index[6]/SI``  0 + 1  63          94 / 6           3       +32.4      clock skew
====  ==========  ========================================================  ===========================  =====  ==========  ===============  ======  =========  ============

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13033      0             0             203            0 / 0                          69.3
core_clk  SRAM                  1330       0             0             0              0 / 0                          115.8
core_clk  ports                 169        0             0             6              0 / 0                          50.1
cfg_clk   register to register  321        0             0             0              0 / 0                          220.1
cfg_clk   ports                 280        0             0             0              0 / 0                          185.6
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13076      202           8381          12691          194 / 6402                     13.6
core_clk  SRAM                  1288       9             398           1236           0 / 0                          15.1
core_clk  ports                 166        3             92            166            3 / 15                         13.5
cfg_clk   register to register  516        5             490           516            5 / 283                        17.0
cfg_clk   ports                 85         1             52            85             0 / 0                          17.4
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at TT
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13589      6             6379          10691          2 / 5742                       14.7
core_clk  SRAM                  1288       0             36            635            0 / 0                          30.5
core_clk  ports                 269        13            84            249            0 / 14                         8.9
========  ====================  =========  ============  ============  =============  =============================  ==========
