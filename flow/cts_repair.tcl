# Timing repair behind the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CCF_SDC)
estimate_parasitics -placement

# Report the tree before the repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Clock the output stage's registers of out_ready no earlier than the mean
# The out_ready budget counts from the mean core_clk arrival, so a register
# that captures it ahead of the mean loses the difference from its setup.
set core_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set arrivals [lmap pin $core_pins {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts_repair: mean core_clk arrival %.1f ps over %d clock pins" $mean [llength $core_pins]]
set early_nets {}
foreach end [get_fanout -from [get_ports out_ready] -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        if {[get_property $pin arrival_max_rise] < $mean - 2} {
            dict lappend early_nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
}
set index 0
dict for {net pins} $early_nets {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
        -buffer_name output_clock_buffer_$index -net_name output_clock_$index]
    set instance [[ord::get_db_block] findInst [get_full_name $buffer]]
    [[$instance findITerm Y] getNet] setSigType CLOCK
    set_dont_touch $buffer
    incr index
}
estimate_parasitics -placement
dict for {net pins} $early_nets {
    foreach pin $pins {
        puts [format "cts_repair: %s from the mean %+.1f ps" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
}

# Repair setup at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair hold at both corners
# Hold is padded to 20 ps here, above the 15 ps of the repair after global
# routing, because placement estimates miss the routed clock by more. The
# repair keeps 60 ps of setup slack in hand, so that padding goes to the
# branches that have it: in one call with setup at 0 ps it put two hold
# buffers on out_ready's port net, ahead of the output gate and the pop
# pointer, and cost their setup about 45 ps.
repair_timing -hold -setup_margin 60 -hold_margin 20 -verbose

# Legalize what the repair added or moved
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
