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

# Clock the stream port registers no earlier than the mean arrival
# The stream budgets count from the mean core_clk arrival, so a register that
# captures a stream input ahead of the mean loses the difference from its
# setup margin (out_ready into the output pop pointer). Each early register
# gets a clock buffer of its own leaf net in front of its clock pin.
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
set core_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $core_pins {clock_arrival $pin}]] / [llength $core_pins]}]
puts [format "cts_repair: mean core_clk arrival %.1f ps over %d clock pins" $mean [llength $core_pins]]
set stream_inputs [get_ports {in_valid in_data[*] in_chain[*] in_gain[*] in_slot_start out_ready}]
set late_nets {}
foreach end [get_fanout -from $stream_inputs -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock] && [clock_arrival $pin] < $mean} {
            dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
}
set index 0
dict for {net pins} $late_nets {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pins \
        -buffer_name stream_clock_buffer_$index -net_name stream_clock_$index]
    set instance [[ord::get_db_block] findInst [get_full_name $buffer]]
    [[$instance findITerm Y] getNet] setSigType CLOCK
    set_dont_touch $buffer
    incr index
}
puts "cts_repair: $index stream clock buffers"
estimate_parasitics -placement
dict for {net pins} $late_nets {
    foreach pin $pins {
        puts [format "cts_repair: %s now at %.1f ps" [get_full_name $pin] [clock_arrival $pin]]
    }
}

# Repair setup and hold at both corners
# Hold takes the margin of each endpoint class on top of the uncertainty.
source [file join [file dirname [info script]] hold_margins.tcl]
apply_hold_margins tree
repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose
clear_hold_margins

# Legalize what the repair added or moved
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
