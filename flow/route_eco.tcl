# Setup and hold repair on the routed database

# Extract the routed wires as the final report does
# The estimate of global routing read hold up to 10 ps better than sign-off
# on a few scan and SRAM inputs, which the margins there cannot cover without
# padding hundreds of endpoints that need none. The extracted wires find the
# few, and only those are padded here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Repair setup on the extracted wires
# After detailed routing the extracted wires read some paths up to 15 ps
# worse than the estimate that the repair after global routing closed to the
# target, and sign-off read them up to 7.5 ps better than these wires. The
# endpoints below the target plus that gap are repaired on their failing
# paths alone, without taking hold below this stage's margin.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(CCF_ECO_SETUP_TARGET_PS) -hold_margin 15.5 -repair_tns 100 \
    {*}$::env(CCF_ECO_TARGET_OPTIONS) -verbose

# Hold margins of this stage
# The final report read hold up to 2.2 ps better than sign-off at the median
# on SRAM inputs, 1.2 ps on data inputs and 0.5 ps on scan inputs. Each kind
# is padded to 12.8 ps, the block's own hold target, plus that gap and 1.5 ps.
source [file join [file dirname [info script]] hold_margins.tcl]
set setup_reserve $::env(CCF_ECO_SETUP_RESERVE_PS)
set eco_margins {scan 15 sram 16.5}
set eco_margin 15.5
report_worst_slack -max
report_worst_slack -min
report_hold_short route_before $eco_margin $eco_margins

# Pad each short endpoint with one delay cell
# A repair of the whole design here padded 1,137 endpoints for 16 short
# ones, so each short endpoint gets a delay cell of its own, HB1 for a
# shortfall under 4 ps and HB2 beyond, where its setup slack keeps the
# reserve after the cell's delay.
set padded 0
set done [dict create]
foreach end $::hold_short_ends {
    lassign $end pin_name kind hold margin setup
    if {[dict exists $done $pin_name]} {
        continue
    }
    set cell [expr {$margin - $hold < 4.0 ? "HB1xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
    if {$setup ne "inf" && $setup < $setup_reserve + 30.0} {
        puts "route_eco: $pin_name left short, setup $setup ps"
        continue
    }
    set pin [get_pins $pin_name]
    # A delay cell ahead of one SRAM input speeds the net for the other SRAM
    # inputs on it, the same write data bit of the pair's other buffer, so
    # each of them takes a delay cell of its own too. One cell ahead of both
    # drove them with a 330 ps slew at SS.
    set loads [list $pin]
    if {$kind eq "sram"} {
        set loads {}
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[string match fakeram* [get_property [get_cells -of_objects $load] ref_name]]} {
                lappend loads $load
            }
        }
        if {[llength $loads] > 1} {
            puts "route_eco: $pin_name is padded with [expr {[llength $loads] - 1}] more SRAM inputs of its net"
        }
    }
    unset_dont_use [get_lib_cells */$cell]
    foreach load $loads {
        insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_eco -net_name hold_eco_net
        dict set done [get_full_name $load] 1
    }
    set_dont_use [get_lib_cells */$cell]
    incr padded
}
puts "route_eco: $padded of [llength $::hold_short_ends] short endpoints padded"
detailed_placement
check_placement

# Take the wires off every net of a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
set redrawn 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redrawn
    }
}
puts "route_eco: $changed cells new or moved, [dict size $touched] nets touched, $redrawn drawn again"

# Route the touched nets
global_route -end_incremental
if {$changed > 0} {
    detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt
}

# Report the hold after the repair on wires extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
report_hold_short route_after $eco_margin $eco_margins
