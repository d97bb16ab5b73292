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
ccf_eco,bench_cycles,11600
ccf_eco,bench_latency_spread_cycles,0
ccf_eco,bench_max_load_pct,84.5
ccf_eco,bench_stall_cycles,0
ccf_eco,cell_area_um2,7385.06
ccf_eco,core_area_um2,28651.1
ccf_eco,die_area_um2,30174.7
ccf_eco,excepted_endpoints,480
ccf_eco,exceptions,10
ccf_eco,hold_slack_ns,0.013518
ccf_eco,max_delays_ns,0.709
ccf_eco,multicycles,3
ccf_eco,period_ns,0.709
ccf_eco,power_mw,70.0097
ccf_eco,setup_slack_ns,0.066515
ccf_eco,synth_cells,39628
ccf_eco,timed_endpoints,30431
ccf_eco,wire_length_um,561112
