# Timing repair after global routing

# Repair slew, capacitance and fanout against the routed estimate
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold margins of this session
# Hold is padded to 15 ps here, because the sign-off extraction read hold up
# to 10.5 ps worse at SS than this estimate. SRAM inputs are padded to 25 ps:
# the estimate here reads their hold up to 13.4 ps better than sign-off at
# the 99th percentile, on the long write data nets from the round stage to
# both output buffers of a pair, and at 15 ps sign-off read 9.0 ps on one of
# them. Paths from the input ports take 20 ps, because the shift mode's
# AXI4-Lite paths read 12.4 ps at sign-off where the flow held 15 ps. The
# margins stand for the setup repair too, which repairs hold again after it
# takes back moves that cost hold.
source [file join [file dirname [info script]] hold_margins.tcl]
set_hold_margins 15 {sram 25 inputs 20}

# Repair setup at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose

# Repair hold at both corners
# The repair keeps 60 ps of setup slack in hand, as the one behind the tree
# does, so that no padding lands on a setup-critical net.
repair_timing -hold -setup_margin 60 -hold_margin 15 -verbose
unset_hold_margins

# Legalize and route what the repairs added or moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
