# Timing repair behind the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CCF_SDC)

# Reorder the scan chains by clock leaf
# This comes ahead of the setup repair, so that the repair sees the scan
# loads where they now stand on the flops' QN nets.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Report the tree before the repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at both corners, to the grade's setup target
set setup_target $::env(CCF_SETUP_TARGET_PS)
set setup_reserve $::env(CCF_SETUP_RESERVE_PS)
repair_timing -setup -setup_margin $setup_target -repair_tns 100 -verbose

# Give back the slack beyond the reserve
# Cells that the setup repair made faster than they need to be go back to
# LVT or a smaller size, ahead of the hold repair, so that hold is judged
# after the last threshold swap. Down to the target alone, it left a window
# path at +7.2 ps in sign-off.
repair_timing -recover_power 100 -setup_margin $setup_reserve -verbose

# Count the endpoints below each hold margin at the fast corner
set margins {0 5 10 15 20}
set paths [find_timing_paths -path_delay min -corner fast -slack_max [lindex $margins end] \
    -group_path_count 10000000 -endpoint_path_count 1]
foreach kind {scan other} {
    foreach margin $margins {
        set below($kind,$margin) 0
    }
}
foreach path $paths {
    set slack [get_property $path slack]
    set kind [expr {[string match */SI [get_full_name [get_property $path endpoint]]] ? "scan" : "other"}]
    foreach margin $margins {
        if {$slack < $margin} {
            incr below($kind,$margin)
        }
    }
}
foreach kind {scan other} {
    puts "cts_repair: $kind endpoints below [join $margins {, }] ps of hold slack at the fast corner:\
        [join [lmap margin $margins {set below($kind,$margin)}] {, }]"
}

# Repair hold at both corners
# Hold is padded to 20 ps here, above the 15 ps of the repair after global
# routing, because placement estimates miss the routed clock by more. The
# repair keeps the setup reserve (CCF_SETUP_RESERVE_PS) in hand, so that
# padding goes to the branches that have it: in one call with setup at 0 ps
# it put two hold buffers on out_ready's port net, ahead of the output gate
# and the pop pointer, and cost their setup about 45 ps.
# Scan inputs are padded to 15 ps only, as after global routing. With the
# chains in clock-leaf order their gap to sign-off is 5.1 ps at the 99th
# percentile, and 15 ps kept sign-off hold at 13.6 ps where 12 ps let it
# fall to 10.9 ps.
source [file join [file dirname [info script]] hold_margins.tcl]
set_hold_margins 20 {scan 15}
free_delay_cells
repair_timing -hold -setup_margin $setup_reserve -hold_margin 20 -verbose
bar_delay_cells
unset_hold_margins
report_hold_short cts 20 {scan 15}

# Legalize what the repair added or moved
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
