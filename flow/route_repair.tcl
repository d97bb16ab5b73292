# Timing repair after global routing

# Repair slew, capacitance and fanout against the routed estimate
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair hold at both corners
# Hold is padded to 15 ps here, because the sign-off extraction read hold up
# to 10.5 ps worse at SS than this estimate. The repair keeps 60 ps of setup
# slack in hand, as the one behind the tree does, so that no padding lands on
# a setup-critical net.
repair_timing -hold -setup_margin 60 -hold_margin 15 -verbose

# Legalize and route what the repairs added or moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
