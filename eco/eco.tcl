# Change in metal on the routed base

# Read the routed base
read_db $::env(CCF_BASE_ODB)
set block [ord::get_db_block]
set threads [expr {[info exists ::env(CCF_THREADS)] ? $::env(CCF_THREADS) : 8}]
set_thread_count $threads

# Read the connections of the change
set connections {}
set table [open $::env(CCF_CHANGE)]
foreach line [split [read $table] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] in {register gate}} {
        continue
    }
    if {[llength $line] != 2} {
        utl::error FLW 981 "eco: cannot read the line '$line'"
    }
    set pin_path [lindex $line 0]
    set split [string last "/" $pin_path]
    lappend connections [string range $pin_path 0 [expr {$split - 1}]] [string range $pin_path [expr {$split + 1}] end] [lindex $line 1]
}
close $table

# Check every pin before anything changes
# A spare's pin must still be on its group's tie net or open, so that a
# table written for another base cannot take a used cell.
foreach {inst_name pin_name net_name} $connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 982 "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 983 "eco: no pin $pin_name on $inst_name"
    }
    if {[string match spare_* $inst_name]} {
        set old [$iterm getNet]
        if {$old ne "NULL" && ![string match spare_*_low [$old getName]]} {
            utl::error FLW 984 "eco: spare pin $inst_name/$pin_name is already on [$old getName]"
        }
    }
    if {![string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
        utl::error FLW 985 "eco: no net $net_name in the base"
    }
}

# Route with the flow's layers and reserves
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# Start incremental global routing, which follows the edits
global_route -start_incremental

# Reconnect the pins
# Spare cells and their tie nets are do-not-touch, which stops any edit, so
# each is released for its edit and held again after it.
set gained [dict create]
set lost [dict create]
foreach {inst_name pin_name net_name} $connections {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        dict set lost [$old getName] 1
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set gained $net_name 1
}

# Take the wires off every net that lost a pin, so that no stub is left
# A net that only gained pins keeps its wires, and the router adds the
# branches to the new pins. Drawn again whole, a clock leaf moved its other
# flops' arrivals by several picoseconds.
set touched [lsort [dict keys [dict merge $gained $lost]]]
set redrawn 0
foreach net_name $touched {
    set net [$block findNet $net_name]
    if {[dict exists $lost $net_name] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redrawn
    }
}
puts "eco: [expr {[llength $connections] / 3}] connections, [llength $touched] nets touched, $redrawn of them drawn again whole"
set report [open $::env(CCF_TOUCHED) w]
foreach net_name $touched {
    puts $report $net_name
}
close $report

# Route the touched nets
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(CCF_ECO_DIR)/eco_route_drc.rpt

# Save the database as the filled stage of the change
write_db $::env(CCF_ECO_ODB)
