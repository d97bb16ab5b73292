.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/record.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      40.581                40.581            39.667               39.667
func   TT      129.516               129.516           23.148               23.148
func   FF      175.913               175.913           12.827               12.827
shift  SS      259.502               259.502           39.667               39.667
shift  TT      375.238               375.238           23.148               23.148
shift  FF      439.068               439.068           12.827               12.827
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  ========================================================  =======================================================  ======  ==========  ===============  ======  =========  ========================
Rank  Slack (ps)  Start                                                     End                                                      Depth   Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================================  =======================================================  ======  ==========  ===============  ======  =========  ========================
1     40.6        ``u_lane0/g_group[1].u_tree/g_edge5[11].g_flop.held/QN``  ``u_lane0/g_group[1].total[30]/D``                       14 + 1  619         98 / 2           6       -6.0       logic depth
2     41.1        ``out_ready``                                             ``u_output/pop_ptr[1]/D``                                6 + 1   219         85 / 15          4       \-         input budget
3     45.2        ``u_lane0/g_group[1].u_tree/g_edge5[11].g_flop.held/QN``  ``u_lane0/g_group[1].total[31]/D``                       14 + 1  616         98 / 2           6       -6.0       logic depth
4     45.4        ``u_window/history[1][25]/QN``                            ``u_lane0/g_group[0].u_tree/g_edge3[12].g_flop.held/D``  7 + 2   591         93 / 7           14      -23.8      register fan-out
5     46.7        ``out_ready``                                             ``u_output/pop_ptr[0]/D``                                6 + 1   218         85 / 15          4       \-         input budget
6     47.3        ``out_ready``                                             ``u_output/pop_ptr[2]/D``                                6 + 1   218         85 / 15          4       \-         input budget
7     52.9        ``u_window/history[4][2]/QN``                             ``u_lane1/g_group[0].u_tree/g_edge3[5].g_flop.held/D``   7 + 3   578         95 / 5           11      -30.5      register fan-out
8     54.0        ``u_window/history[0][7]/QN``                             ``u_lane1/g_group[0].u_tree/g_edge3[46].g_flop.held/D``  7 + 2   573         95 / 5           12      -36.3      register fan-out
9     57.4        ``out_ready``                                             ``u_output/u_out_gate/u_cell/ENA``                       3 + 1   135         76 / 24          3       \-         input budget, clock gate
10    57.9        ``u_window/history[0][4]/QN``                             ``u_lane1/g_group[0].u_tree/g_edge3[42].g_flop.held/D``  9 + 0   571         93 / 7           13      -35.3      register fan-out
====  ==========  ========================================================  =======================================================  ======  ==========  ===============  ======  =========  ========================

Worst hold paths, func at FF
----------------------------

====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                      End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========
1     12.8        ``u_round/ob_wdata[36]/QN``                                ``u_output/u_ob3/u_macro/wd_in[36]``                       1 + 1  87          57 / 43          3       +16.2      SRAM hold
2     12.9        ``u_round/ob_wdata[36]/QN``                                ``u_output/u_ob2/u_macro/wd_in[36]``                       1 + 1  87          56 / 44          3       +16.4      SRAM hold
3     15.1        ``u_round/ob_wdata[8]/QN``                                 ``u_lane0/g_group[0].u_tree/g_edge3[273].g_flop.held/SI``  0 + 1  44          100 / 0          2       +14.3      short path
4     15.5        ``u_round/ob_wdata[12]/QN``                                ``u_round/ob_wdata[14]/SI``                                0 + 0  28          100 / 0          2       +0.2       short path
5     15.9        ``u_round/ob_wdata[18]/QN``                                ``u_round/ob_wdata[22]/SI``                                0 + 0  28          100 / 0          2       +0.2       short path
6     16.1        ``u_round/ob_wdata[22]/QN``                                ``u_round/ob_wdata[23]/SI``                                0 + 0  29          100 / 0          2       +0.2       short path
7     16.2        ``u_round/ob_wdata[11]/QN``                                ``u_round/ob_wdata[12]/SI``                                0 + 0  29          100 / 0          2       +0.2       short path
8     16.7        ``u_lane0/g_group[1].u_tree/g_edge5[49].g_flop.held/QN``   ``u_lane0/g_group[1].u_tree/g_edge5[17].g_flop.held/SI``   0 + 0  30          96 / 4           3       +1.2       short path
9     17.0        ``u_lane0/g_group[1].u_tree/g_edge3[629].g_flop.held/QN``  ``u_lane0/g_group[1].u_tree/g_edge3[599].g_flop.held/SI``  0 + 0  34          99 / 1           3       +2.8       short path
10    17.4        ``u_sequencer/addr_pipe[3][2]/QN``                         ``u_sequencer/addr_pipe[7][0]/SI``                         0 + 0  31          100 / 0          2       +0.0       short path
====  ==========  =========================================================  =========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  ========================================================  =========================================================  =====  ==========  ===============  ======  =========  ============
Rank  Slack (ps)  Start                                                     End                                                        Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================================  =========================================================  =====  ==========  ===============  ======  =========  ============
1     12.8        ``u_round/ob_wdata[36]/QN``                               ``u_output/u_ob3/u_macro/wd_in[36]``                       1 + 1  87          57 / 43          3       +16.2      SRAM hold
2     12.9        ``u_round/ob_wdata[36]/QN``                               ``u_output/u_ob2/u_macro/wd_in[36]``                       1 + 1  87          56 / 44          3       +16.4      SRAM hold
3     15.1        ``u_round/ob_wdata[8]/QN``                                ``u_lane0/g_group[0].u_tree/g_edge3[273].g_flop.held/SI``  0 + 1  44          100 / 0          2       +14.3      short path
4     15.5        ``u_round/ob_wdata[12]/QN``                               ``u_round/ob_wdata[14]/SI``                                0 + 0  28          100 / 0          2       +0.2       short path
5     15.8        ``s_axi_wstrb[2]``                                        ``u_regs/write_strobe[2]/D``                               1 + 4  57          98 / 2           1       \-         input budget
6     15.9        ``u_round/ob_wdata[18]/QN``                               ``u_round/ob_wdata[22]/SI``                                0 + 0  28          100 / 0          2       +0.2       short path
7     16.1        ``u_round/ob_wdata[22]/QN``                               ``u_round/ob_wdata[23]/SI``                                0 + 0  29          100 / 0          2       +0.2       short path
8     16.2        ``s_axi_wdata[21]``                                       ``u_regs/write_data[21]/D``                                1 + 4  57          97 / 3           1       \-         input budget
9     16.2        ``u_round/ob_wdata[11]/QN``                               ``u_round/ob_wdata[12]/SI``                                0 + 0  29          100 / 0          2       +0.2       short path
10    16.7        ``u_lane0/g_group[1].u_tree/g_edge5[49].g_flop.held/QN``  ``u_lane0/g_group[1].u_tree/g_edge5[17].g_flop.held/SI``   0 + 0  30          96 / 4           3       +1.2       short path
====  ==========  ========================================================  =========================================================  =====  ==========  ===============  ======  =========  ============

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13091      0             3             556            0 / 0                          40.6
core_clk  SRAM                  1300       0             0             5              0 / 0                          81.8
core_clk  ports                 169        0             3             8              0 / 0                          41.1
cfg_clk   register to register  373        0             0             0              0 / 0                          252.4
cfg_clk   ports                 256        0             0             0              0 / 0                          246.0
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13106      226           8158          12010          218 / 6395                     15.1
core_clk  SRAM                  1288       3             430           1251           0 / 0                          12.8
core_clk  ports                 164        2             91            164            2 / 16                         17.9
cfg_clk   register to register  543        1             493           529            1 / 280                        19.1
cfg_clk   ports                 86         0             49            86             0 / 0                          34.5
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13627      227           8646          12531          219 / 6675                     15.1
core_clk  SRAM                  1288       3             430           1251           0 / 0                          12.8
core_clk  ports                 287        33            146           275            2 / 16                         15.8
========  ====================  =========  ============  ============  =============  =============================  ==========
