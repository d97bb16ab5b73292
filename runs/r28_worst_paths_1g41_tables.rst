.. Written by scripts/path_summary (make worst_paths) from the sign-off run in build/signoff/ccf.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      110.095               110.095           33.416               33.416
func   TT      171.030               171.030           21.623               21.623
func   FF      208.503               208.503           14.598               14.598
shift  SS      368.396               368.396           33.416               33.416
shift  TT      451.833               451.833           21.623               21.623
shift  FF      496.343               496.343           14.598               14.598
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  =============  ===========================  =====  ==========  ===============  ======  =========  ============
Rank  Slack (ps)  Start          End                          Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =============  ===========================  =====  ==========  ===============  ======  =========  ============
1     110.1       ``out_ready``  ``u_output/out_data[41]/D``  3 + 2  164         78 / 22          25      \-         input budget
2     111.1       ``out_ready``  ``u_output/out_data[42]/D``  3 + 2  158         77 / 23          25      \-         input budget
3     111.1       ``out_ready``  ``u_output/out_data[44]/D``  3 + 2  158         77 / 23          25      \-         input budget
4     111.4       ``out_ready``  ``u_output/out_data[39]/D``  3 + 2  158         77 / 23          25      \-         input budget
5     111.4       ``out_ready``  ``u_output/out_data[43]/D``  3 + 2  158         77 / 23          25      \-         input budget
6     111.5       ``out_ready``  ``u_output/out_data[3]/D``   3 + 2  158         77 / 23          25      \-         input budget
7     111.7       ``out_ready``  ``u_output/out_data[45]/D``  3 + 2  158         77 / 23          25      \-         input budget
8     111.7       ``out_ready``  ``u_output/out_data[40]/D``  3 + 2  158         77 / 23          25      \-         input budget
9     111.7       ``out_ready``  ``u_output/out_data[46]/D``  3 + 2  158         77 / 23          25      \-         input budget
10    111.7       ``out_ready``  ``u_output/out_data[33]/D``  3 + 2  158         77 / 23          25      \-         input budget
====  ==========  =============  ===========================  =====  ==========  ===============  ======  =========  ============

Worst hold paths, func at FF
----------------------------

====  ==========  =======================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                    End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =======================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
1     14.6        ``u_sequencer/last_pipe[5]/QN``                          ``u_sequencer/macro_pipe[4][1]/SI``                       0 + 0  29          99 / 1           2       +0.2       short path
2     14.7        ``u_output/out_data[41]/QN``                             ``u_output/out_data[23]/SI``                              0 + 0  30          97 / 3           2       +2.6       short path
3     14.7        ``u_sequencer/addr_pipe[6][2]/QN``                       ``u_sequencer/addr_pipe[6][4]/SI``                        0 + 0  29          100 / 0          2       +0.4       short path
4     14.7        ``u_lane1/g_group[1].taps[73]/QN``                       ``u_lane1/g_group[1].taps[74]/SI``                        0 + 0  29          99 / 1           3       -0.0       short path
5     14.7        ``beat_data[44]/QN``                                     ``beat_data[24]/SI``                                      0 + 0  29          100 / 0          2       +2.0       short path
6     14.7        ``u_sequencer/out_pipe[5]/QN``                           ``u_sequencer/tap_rd_addr[1]/SI``                         0 + 0  33          98 / 2           2       +6.4       short path
7     14.8        ``u_round/sat_chain[0]/QN``                              ``u_round/sat_chain[2]/SI``                               0 + 0  27          100 / 0          2       +0.1       short path
8     14.8        ``u_clocks/close_delay[0]/QN``                           ``u_clocks/close_delay[1]/SI``                            0 + 0  29          100 / 0          2       +0.0       short path
9     14.8        ``u_lane0/g_group[0].u_tree/g_edge5[3].g_flop.held/QN``  ``u_lane0/g_group[0].u_tree/g_edge5[10].g_flop.held/SI``  0 + 0  29          99 / 1           2       +1.9       short path
10    14.8        ``u_output/fetch_chain[1]/QN``                           ``u_output/fetch_chain[2]/SI``                            0 + 0  28          100 / 0          2       +0.2       short path
====  ==========  =======================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  =======================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                                    End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  =======================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========
1     14.6        ``u_sequencer/last_pipe[5]/QN``                          ``u_sequencer/macro_pipe[4][1]/SI``                       0 + 0  29          99 / 1           2       +0.2       short path
2     14.7        ``u_output/out_data[41]/QN``                             ``u_output/out_data[23]/SI``                              0 + 0  30          97 / 3           2       +2.6       short path
3     14.7        ``u_sequencer/addr_pipe[6][2]/QN``                       ``u_sequencer/addr_pipe[6][4]/SI``                        0 + 0  29          100 / 0          2       +0.4       short path
4     14.7        ``u_lane1/g_group[1].taps[73]/QN``                       ``u_lane1/g_group[1].taps[74]/SI``                        0 + 0  29          99 / 1           3       -0.0       short path
5     14.7        ``beat_data[44]/QN``                                     ``beat_data[24]/SI``                                      0 + 0  29          100 / 0          2       +2.0       short path
6     14.7        ``u_sequencer/out_pipe[5]/QN``                           ``u_sequencer/tap_rd_addr[1]/SI``                         0 + 0  33          98 / 2           2       +6.4       short path
7     14.8        ``u_round/sat_chain[0]/QN``                              ``u_round/sat_chain[2]/SI``                               0 + 0  27          100 / 0          2       +0.1       short path
8     14.8        ``u_clocks/close_delay[0]/QN``                           ``u_clocks/close_delay[1]/SI``                            0 + 0  29          100 / 0          2       +0.0       short path
9     14.8        ``u_lane0/g_group[0].u_tree/g_edge5[3].g_flop.held/QN``  ``u_lane0/g_group[0].u_tree/g_edge5[10].g_flop.held/SI``  0 + 0  29          99 / 1           2       +1.9       short path
10    14.8        ``u_output/fetch_chain[1]/QN``                           ``u_output/fetch_chain[2]/SI``                            0 + 0  28          100 / 0          2       +0.2       short path
====  ==========  =======================================================  ========================================================  =====  ==========  ===============  ======  =========  ==========

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12581      0             0             0              0 / 0                          132.3
core_clk  SRAM                  1761       0             0             0              0 / 0                          153.4
core_clk  ports                 237        0             0             0              0 / 0                          110.1
cfg_clk   register to register  596        0             0             0              0 / 0                          194.9
cfg_clk   ports                 33         0             0             0              0 / 0                          374.3
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13076      1844          8081          12557          1827 / 6469                    14.6
core_clk  SRAM                  1288       0             248           1281           0 / 0                          23.0
core_clk  ports                 213        0             171           213            0 / 16                         22.6
cfg_clk   register to register  529        64            482           525            64 / 280                       15.2
cfg_clk   ports                 100        0             7             100            0 / 0                          42.8
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13589      1908          8561          13070          1891 / 6749                    14.6
core_clk  SRAM                  1288       0             248           1281           0 / 0                          23.0
core_clk  ports                 344        0             226           333            0 / 16                         22.6
========  ====================  =========  ============  ============  =============  =============================  ==========
