name,figure,value
ccf,bench_cycles,11600
ccf,bench_latency_spread_cycles,0
ccf,bench_max_load_pct,84.5
ccf,bench_stall_cycles,0
ccf,cell_area_um2,7385.06
ccf,core_area_um2,28651.1
ccf,die_area_um2,30174.7
ccf,excepted_endpoints,480
ccf,exceptions,10
ccf,hold_slack_ns,0.013481
ccf,max_delays_ns,0.709
ccf,multicycles,3
ccf,period_ns,0.709
ccf,power_mw,69.981
ccf,setup_slack_ns,0.069374
ccf,synth_cells,39530
ccf,timed_endpoints,30393
ccf,wire_length_um,558726
