.. Written by scripts/path_summary (make worst_paths) from the sign-off run in /var/cache/rel31-build/signoff/ccf.
.. Rerun the target to renew it rather than editing it.

Worst slack against sign-off
----------------------------

=====  ======  ====================  ================  ===================  ===============
Mode   Corner  Setup, sign-off (ps)  Setup, here (ps)  Hold, sign-off (ps)  Hold, here (ps)
=====  ======  ====================  ================  ===================  ===============
func   SS      113.826               113.826           34.641               34.641
func   TT      178.908               178.908           21.815               21.815
func   FF      205.761               205.761           14.410               14.410
shift  SS      379.993               379.993           34.641               34.641
shift  TT      460.618               460.618           21.815               21.815
shift  FF      503.936               503.936           14.410               14.410
=====  ======  ====================  ================  ===================  ===============

Worst setup paths, func at SS
-----------------------------

====  ==========  ==============================  ========================================================  =====  ==========  ===============  ======  =========  ================
Rank  Slack (ps)  Start                           End                                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ==============================  ========================================================  =====  ==========  ===============  ======  =========  ================
1     113.8       ``scan_in[11]``                 ``u_lane1/g_group[1].u_tree/g_edge5[41].g_flop.held/SI``  0 + 5  156         98 / 2           1       \-         input budget
2     115.7       ``u_window/history[6][25]/QN``  ``u_lane1/g_group[0].u_tree/g_edge3[43].g_flop.held/D``   7 + 2  526         97 / 3           11      -24.9      register fan-out
3     116.0       ``u_window/history[4][16]/QN``  ``u_lane1/g_group[0].u_tree/g_edge3[106].g_flop.held/D``  9 + 1  526         95 / 5           14      -24.9      register fan-out
4     116.3       ``scan_in[9]``                  ``u_lane1/g_group[1].total[0]/SI``                        0 + 5  150         98 / 2           1       \-         input budget
5     117.6       ``out_ready``                   ``u_output/pop_ptr[0]/D``                                 3 + 1  151         78 / 22          6       \-         input budget
6     117.9       ``u_window/history[7][30]/QN``  ``u_lane1/g_group[0].u_tree/g_edge3[507].g_flop.held/D``  8 + 3  519         95 / 5           11      -26.6      register fan-out
7     118.1       ``u_window/history[4][6]/QN``   ``u_lane1/g_group[0].u_tree/g_edge3[205].g_flop.held/D``  7 + 2  524         96 / 4           9       -24.1      register fan-out
8     118.6       ``u_window/history[4][21]/QN``  ``u_lane1/g_group[0].u_tree/g_edge3[8].g_flop.held/D``    7 + 1  523         96 / 4           12      -24.6      register fan-out
9     118.7       ``out_ready``                   ``u_output/out_data[22]/D``                               2 + 1  148         79 / 21          34      \-         input budget
10    119.0       ``out_ready``                   ``u_output/out_data[23]/D``                               2 + 1  147         79 / 21          34      \-         input budget
====  ==========  ==============================  ========================================================  =====  ==========  ===============  ======  =========  ================

Worst hold paths, func at FF
----------------------------

====  ==========  ========================================  ========================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                     End                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================  ========================================  =====  ==========  ===============  ======  =========  ==========
1     14.4        ``u_lane1/g_group[0].taps[274]/QN``       ``u_lane1/g_group[0].taps[275]/SI``       0 + 0  30          99 / 1           3       +0.4       short path
2     14.6        ``u_output/g_fifo[3].entry_word[45]/QN``  ``u_output/g_fifo[3].entry_word[46]/SI``  0 + 0  28          100 / 0          2       +0.6       short path
3     14.6        ``beat_data[10]/QN``                      ``beat_data[11]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
4     14.7        ``u_lane0/g_group[0].taps[177]/QN``       ``u_lane0/g_group[0].taps[175]/SI``       0 + 0  30          100 / 0          2       +0.3       short path
5     14.7        ``beat_data[41]/QN``                      ``beat_data[42]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
6     14.7        ``beat_data[12]/QN``                      ``beat_data[13]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
7     14.8        ``beat_data[0]/QN``                       ``beat_data[10]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
8     14.8        ``u_lane0/g_group[1].taps[234]/QN``       ``u_lane0/g_group[1].taps[0]/SI``         0 + 0  32          97 / 3           2       +3.3       short path
9     14.8        ``u_lane1/g_group[1].taps[121]/QN``       ``u_lane1/g_group[1].taps[138]/SI``       0 + 0  30          98 / 2           3       -0.4       short path
10    14.8        ``u_sequencer/ob_addr_read[0]/QN``        ``u_sequencer/ib_rd_en[0]/SI``            0 + 1  44          100 / 0          2       +16.1      short path
====  ==========  ========================================  ========================================  =====  ==========  ===============  ======  =========  ==========

Worst hold paths, shift at FF
-----------------------------

====  ==========  ========================================  ========================================  =====  ==========  ===============  ======  =========  ==========
Rank  Slack (ps)  Start                                     End                                       Depth  Delay (ps)  Cell / wire (%)  Fanout  Skew (ps)  Limited by
====  ==========  ========================================  ========================================  =====  ==========  ===============  ======  =========  ==========
1     14.4        ``u_lane1/g_group[0].taps[274]/QN``       ``u_lane1/g_group[0].taps[275]/SI``       0 + 0  30          99 / 1           3       +0.4       short path
2     14.6        ``u_output/g_fifo[3].entry_word[45]/QN``  ``u_output/g_fifo[3].entry_word[46]/SI``  0 + 0  28          100 / 0          2       +0.6       short path
3     14.6        ``beat_data[10]/QN``                      ``beat_data[11]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
4     14.7        ``u_lane0/g_group[0].taps[177]/QN``       ``u_lane0/g_group[0].taps[175]/SI``       0 + 0  30          100 / 0          2       +0.3       short path
5     14.7        ``beat_data[41]/QN``                      ``beat_data[42]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
6     14.7        ``beat_data[12]/QN``                      ``beat_data[13]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
7     14.8        ``beat_data[0]/QN``                       ``beat_data[10]/SI``                      0 + 0  27          100 / 0          2       +0.1       short path
8     14.8        ``u_lane0/g_group[1].taps[234]/QN``       ``u_lane0/g_group[1].taps[0]/SI``         0 + 0  32          97 / 3           2       +3.3       short path
9     14.8        ``u_lane1/g_group[1].taps[121]/QN``       ``u_lane1/g_group[1].taps[138]/SI``       0 + 0  30          98 / 2           3       -0.4       short path
10    14.8        ``u_sequencer/ob_addr_read[0]/QN``        ``u_sequencer/ib_rd_en[0]/SI``            0 + 1  44          100 / 0          2       +16.1      short path
====  ==========  ========================================  ========================================  =====  ==========  ===============  ======  =========  ==========

Endpoint margins, setup in func at SS
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  12601      0             0             0              0 / 0                          115.7
core_clk  SRAM                  1741       0             0             0              0 / 0                          135.4
core_clk  ports                 237        0             0             0              0 / 0                          113.8
cfg_clk   register to register  414        0             0             0              0 / 0                          209.0
cfg_clk   ports                 215        0             0             0              0 / 0                          301.7
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in func at FF
------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13087      1966          8327          12465          1952 / 6480                    14.4
core_clk  SRAM                  1288       0             288           1223           0 / 0                          30.7
core_clk  ports                 202        0             166           202            0 / 16                         20.6
cfg_clk   register to register  519        79            483           518            78 / 282                       14.9
cfg_clk   ports                 110        0             52            108            0 / 0                          29.8
========  ====================  =========  ============  ============  =============  =============================  ==========

Endpoint margins, hold in shift at FF
-------------------------------------

========  ====================  =========  ============  ============  =============  =============================  ==========
Clock     Class                 Endpoints  Within 20 ps  Within 50 ps  Within 100 ps  Scan inputs within 20 / 50 ps  Worst (ps)
========  ====================  =========  ============  ============  =============  =============================  ==========
core_clk  register to register  13597      2045          8805          12974          2030 / 6762                    14.4
core_clk  SRAM                  1288       0             288           1223           0 / 0                          30.7
core_clk  ports                 336        2             222           327            0 / 16                         18.0
========  ====================  =========  ============  ============  =============  =============================  ==========
