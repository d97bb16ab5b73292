# Clock tree for ccf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5, where the trunk and the upper tree are routed
set_wire_rc -clock -layer M5

# Hooks run inside a procedure of the flow, so these take what they need as arguments
proc center {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc loads {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend terms $term
        }
    }
    return $terms
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    return NULL
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    place_inst -name [$inst getName] -status PLACED \
        -location [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}]]
}

# Find the divider behind the source of cfg_clk
# cfg_clk is generated on the kit buffer after the divider flop, and an
# inverter stands between the flop's QN and that buffer.
set cfg_source [sta::sta_to_db_pin [get_property [get_clocks cfg_clk] sources]]
set divider_cells [list [$cfg_source getInst]]
set term [input_term [$cfg_source getInst]]
set divider NULL
for {set step 0} {$step < 4 && $divider eq "NULL"} {incr step} {
    set driver [[[$term getNet] getFirstOutput] getInst]
    if {[[$driver getMaster] isSequential]} {
        set divider $driver
    } else {
        lappend divider_cells $driver
        set term [input_term $driver]
    }
}
if {$divider eq "NULL"} {
    utl::error FLW 931 "No divider flop found behind [$cfg_source getName]"
}

# Find the test clock mux and the net that carries cfg_clk to its registers
set test_mux [[lindex [loads [$cfg_source getNet]] 0] getInst]
set cfg_net [[$test_mux findITerm Y] getNet]
lappend divider_cells $test_mux
puts "cts: divider [$divider getName], cfg_clk tree on [$cfg_net getName]"

# Sort the loads of the clock port
set clock_term [$block findBTerm core_clk]
set root [$clock_term getNet]
set early_loads {}
set tree_loads {}
set gates {}
foreach term [loads $root] {
    set inst [$term getInst]
    if {$inst eq $divider || $inst eq $test_mux} {
        lappend early_loads $term
    } else {
        lappend tree_loads $term
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
}

# Take the centroid of the core_clk sinks, registers behind the gates included
set sum_x 0.0
set sum_y 0.0
set count 0
foreach term $tree_loads {
    set inst [$term getInst]
    if {$inst in $gates} {
        set sinks [lmap load [loads [[$inst findITerm GCLK] getNet]] {$load getInst}]
    } else {
        set sinks [list $inst]
    }
    foreach sink $sinks {
        lassign [center $sink $dbu] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
puts [format "cts: %d core_clk sinks, centroid %.1f %.1f um" $count $center_x $center_y]

# Start the trunk just north of the macro row beside the clock pin
set pin_box [$clock_term getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set start_y [expr {[$pin_box yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= $pin_x * $dbu && [$box xMax] >= $pin_x * $dbu && [$box yMin] < $center_y * $dbu} {
        set start_y [expr {max($start_y, [$box yMax] / double($dbu))}]
    }
}
set start_y [expr {$start_y + 1.0}]

# Space the trunk buffers evenly on the way north to the middle band and
# east along it to the centroid, at most trunk_step apart
set trunk_step 70.0
set rise [expr {$center_y - $start_y}]
set run [expr {$center_x - $pin_x}]
set length [expr {abs($rise) + abs($run)}]
set segments [expr {max(1, int(ceil($length / $trunk_step)))}]
set points {}
for {set i 0} {$i <= $segments} {incr i} {
    set along [expr {$length * $i / $segments}]
    if {$along <= abs($rise)} {
        lappend points [list $pin_x [expr {$start_y + ($rise < 0 ? -$along : $along)}]]
    } else {
        set past [expr {$along - abs($rise)}]
        lappend points [list [expr {$pin_x + ($run < 0 ? -$past : $past)}] $center_y]
    }
}

# Build the trunk from the clock port
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk {}
set taps {}
set net $root
foreach point $points {
    set index [llength $trunk]
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    place_near $buffer {*}$point
    lappend trunk $buffer
    lappend taps $net
    puts [format "cts: trunk buffer %d at %.1f %.1f um" $index {*}$point]
}
set first_tap [lindex $taps 0]
set last_tap [lindex $taps end]

# Hang the divider and the test mux on the first tap, and all other sinks,
# macros included, on the last
foreach term $early_loads {
    $term disconnect
    $term connect $first_tap
}
foreach term $tree_loads {
    $term disconnect
    $term connect $last_tap
}

# Move the divider and the cells of its clock path beside the first tap
lassign [lindex $points 0] x y
foreach inst [concat [list $divider] $divider_cells] {
    set x [expr {$x + 1.5}]
    place_near $inst $x $y
}

# Size up the cfg_clk source path
# Synthesis leaves the divider and the inverter behind it at their smallest,
# which made the path from the first tap to the cfg_clk buffer 213 ps long
# at SS, most of the register side's insertion delay.
$divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]
foreach inst $divider_cells {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster INVx3_ASAP7_75t_L]
    }
}

# Move each clock gate to the centroid of its registers
# The placer leaves a gate near its enable logic, up to 80 um from the
# registers that it clocks, and that length comes on top of its branch.
foreach gate $gates {
    set sinks [loads [[$gate findITerm GCLK] getNet]]
    set sum_x 0.0
    set sum_y 0.0
    foreach term $sinks {
        lassign [center [$term getInst] $dbu] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    place_near $gate [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Split the data loads off the cfg_clk source path
# The divider's QN and the inverter after it also drive logic and a scan
# chain. Loads on a net of the clock path take no hold buffers, so each net
# of the path keeps only the next cell of the path and a buffer for the rest.
set clock_path [concat [list $divider] [lreverse [lrange $divider_cells 0 end-1]]]
for {set i 1} {$i < [llength $clock_path]} {incr i} {
    set next [lindex $clock_path $i]
    set others {}
    foreach term [loads [[input_term $next] getNet]] {
        if {[$term getInst] ne $next} {
            lappend others [sta::db_to_sta_pin $term]
        }
    }
    if {[llength $others] > 0} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $others \
            -buffer_name divider_load -net_name divider_load]
        lassign [center $next $dbu] x y
        place_near [sta::sta_to_db_inst $buffer] $x [expr {$y + 0.27}]
        set_dont_touch $buffer
        puts "cts: [llength $others] data loads of the cfg_clk path moved behind [get_full_name $buffer]"
    }
}

# Balance the test clock path against the divider
# In scan shift the test clock mux passes the first tap straight to the
# register side, which then clocked some 210 ps ahead of its functional
# timing, and hold from the register side into the tap banks missed in that
# mode alone. Buffers on the mux's test input make up the divider path's
# delay at SS, to within half a buffer.
set test_pin [sta::db_to_sta_pin [$test_mux findITerm A1]]
set cfg_pin [sta::db_to_sta_pin [$test_mux findITerm B1]]
lassign [center $test_mux $dbu] mux_x mux_y
set_propagated_clock [all_clocks]
for {set count 0} {$count < 24} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[get_property $cfg_pin arrival_max_rise] - [get_property $test_pin arrival_max_rise]}]
    if {$gap < 8.0} {
        break
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $test_pin] \
        -buffer_name test_clock_delay -net_name test_clock_delay]
    place_near [sta::sta_to_db_inst $buffer] [expr {$mux_x - 1.0 - 0.5 * $count}] [expr {$mux_y + 0.54}]
    set_dont_touch $buffer
}
unset_propagated_clock [all_clocks]
puts [format "cts: %d buffers on the test clock path, %.1f ps short of the divider path" $count $gap]

# Legalize, then fix the trunk
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap buffer $trunk {$buffer getName}]]


# Take the builder's own options from the tool include
set tree_options {}
if {[info exists ::env(CCF_TREE_OPTIONS)]} {
    set tree_options $::env(CCF_TREE_OPTIONS)
}

# Build the branches behind the clock gates and the cfg_clk tree
set branch_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
lappend branch_nets [$cfg_net getName]
puts "cts: building [llength $branch_nets] branches"
clock_tree_synthesis -clk_nets $branch_nets {*}$tree_options

# Leave the tree below the last tap to the step's own call
# Built after the branches, that tree sees their delay behind the gates and
# balances the registers and macros on the tap against them.
set ::env(CTS_ARGS) [concat [list -clk_nets [$last_tap getName]] $tree_options]
