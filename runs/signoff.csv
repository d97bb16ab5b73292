name,figure,value
ccf,bench_cycles,11600
ccf,bench_latency_spread_cycles,0
ccf,bench_max_load_pct,84.5
ccf,bench_stall_cycles,0
ccf,cell_area_um2,7366.84
ccf,core_area_um2,28651.1
ccf,die_area_um2,30174.7
ccf,excepted_endpoints,480
ccf,exceptions,10
ccf,hold_slack_ns,0.01441
ccf,max_delays_ns,0.709
ccf,multicycles,3
ccf,period_ns,0.709
ccf,power_mw,70.0114
ccf,setup_slack_ns,0.113826
ccf,synth_cells,40049
ccf,timed_endpoints,30431
ccf,wire_length_um,557811
ccf_1g6,bench_cycles,11601
ccf_1g6,bench_latency_spread_cycles,0
ccf_1g6,bench_max_load_pct,84.5
ccf_1g6,bench_stall_cycles,0
ccf_1g6,cell_area_um2,7366.84
ccf_1g6,core_area_um2,28651.1
ccf_1g6,die_area_um2,30174.7
ccf_1g6,excepted_endpoints,480
ccf_1g6,exceptions,10
ccf_1g6,hold_slack_ns,0.01441
ccf_1g6,max_delays_ns,0.625
ccf_1g6,multicycles,3
ccf_1g6,period_ns,0.625
ccf_1g6,power_mw,79.1045
ccf_1g6,setup_slack_ns,0.029827
ccf_1g6,synth_cells,40049
ccf_1g6,timed_endpoints,30431
ccf_1g6,wire_length_um,557811
ccf_compact,bench_cycles,11600
ccf_compact,bench_latency_spread_cycles,0
ccf_compact,bench_max_load_pct,84.5
ccf_compact,bench_stall_cycles,0
ccf_compact,cell_area_um2,7283.57
ccf_compact,core_area_um2,25702.8
ccf_compact,die_area_um2,27147.5
ccf_compact,excepted_endpoints,480
ccf_compact,exceptions,10
ccf_compact,hold_slack_ns,0.014261
ccf_compact,max_delays_ns,0.709
ccf_compact,multicycles,3
ccf_compact,period_ns,0.709
ccf_compact,power_mw,69.8851
ccf_compact,setup_slack_ns,0.117002
ccf_compact,synth_cells,40049
ccf_compact,timed_endpoints,30431
ccf_compact,wire_length_um,522641
ccf_compact_1g6,bench_cycles,11601
ccf_compact_1g6,bench_latency_spread_cycles,0
ccf_compact_1g6,bench_max_load_pct,84.5
ccf_compact_1g6,bench_stall_cycles,0
ccf_compact_1g6,cell_area_um2,7283.57
ccf_compact_1g6,core_area_um2,25702.8
ccf_compact_1g6,die_area_um2,27147.5
ccf_compact_1g6,excepted_endpoints,480
ccf_compact_1g6,exceptions,10
ccf_compact_1g6,hold_slack_ns,0.014261
ccf_compact_1g6,max_delays_ns,0.625
ccf_compact_1g6,multicycles,3
ccf_compact_1g6,period_ns,0.625
ccf_compact_1g6,power_mw,78.9609
ccf_compact_1g6,setup_slack_ns,0.033002
ccf_compact_1g6,synth_cells,40049
ccf_compact_1g6,timed_endpoints,30431
ccf_compact_1g6,wire_length_um,522641
