# Timing repair after global routing

# Repair slew, capacitance and fanout against the routed estimate
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold margins of this session
# Hold is padded to 17 ps here, because the sign-off extraction read hold up
# to 12.5 ps worse than this estimate. Scan inputs are padded to 15 ps: at
# 18 ps they took 1,065 more buffers, and the few that sign-off reads under
# 12.8 ps are padded on the routed database. SRAM inputs are padded to 28 ps:
# the estimate here reads their hold up to 14.1 ps better than sign-off on
# the long write data nets from the round stage to both output buffers of a
# pair, and at 25 ps sign-off read 12.3 ps on one of them, under the 12.8 ps
# that the block keeps. Paths from the input ports take 20 ps, because the shift mode's
# AXI4-Lite paths read 12.4 ps at sign-off where the flow held 15 ps. The
# margins stand for the setup repair too, which repairs hold again after it
# takes back moves that cost hold.
source [file join [file dirname [info script]] hold_margins.tcl]
set_hold_margins 17 $::env(CCF_GRT_HOLD_MARGINS)

# Repair setup at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set setup_target $::env(CCF_SETUP_TARGET_PS)
set setup_reserve $::env(CCF_SETUP_RESERVE_PS)
repair_timing -setup -setup_margin $setup_target -hold_margin 17 -repair_tns 100 -verbose

# Give back the slack beyond the reserve
# Cells that the setup repair made faster than they need to be go back to
# LVT or a smaller size, ahead of the hold repair, so that hold is judged
# after the last threshold swap. Down to the target alone, it left a window
# path at +7.2 ps in sign-off.
repair_timing -recover_power 100 -setup_margin $setup_reserve -verbose

# Repair hold at both corners
# The repair keeps the setup reserve in hand, as the one behind the tree
# does, so that no padding lands on a setup-critical net.
free_delay_cells
repair_timing -hold -setup_margin $setup_reserve -hold_margin 17 -verbose
bar_delay_cells
unset_hold_margins
report_hold_short grt 17 $::env(CCF_GRT_HOLD_MARGINS)

# Legalize and route what the repairs added or moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
