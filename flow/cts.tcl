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

# Find the cfg_clk gate
# cfg_clk is generated on the output of a clock gate on core_clk, and the
# divider flop that drives the gate's enable is an ordinary core_clk sink.
set cfg_source [sta::sta_to_db_pin [get_property [get_clocks cfg_clk] sources]]
set cfg_gate [$cfg_source getInst]
if {![string match ICG* [[$cfg_gate getMaster] getName]]} {
    utl::error FLW 931 "cfg_clk is not generated on a clock gate: [$cfg_source getName]"
}
set divider [$block findInst u_clocks/div_q\$_DFF_P_]
if {$divider eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match u_clocks/div_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
            set divider $inst
        }
    }
}
if {$divider eq "NULL"} {
    utl::error FLW 932 "No divider flop u_clocks/div_q found"
}
puts "cts: cfg_clk gate [$cfg_gate getName], divider [$divider getName]"

# Sort the loads of the clock port
set clock_term [$block findBTerm core_clk]
set root [$clock_term getNet]
set tree_loads [loads $root]

# Find every clock gate below the port, gates behind gates included
set gates {}
set pending [lmap term $tree_loads {$term getInst}]
while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $gates} {
        lappend gates $inst
        foreach term [loads [[$inst findITerm GCLK] getNet]] {
            lappend pending [$term getInst]
        }
    }
}

# Sinks below a term, through gates
proc leaf_sinks {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    set sinks {}
    foreach term [loads [[$inst findITerm GCLK] getNet]] {
        lappend sinks {*}[leaf_sinks [$term getInst]]
    }
    return $sinks
}

# Take the centroid of the core_clk sinks, registers behind the gates included
set sum_x 0.0
set sum_y 0.0
set count 0
foreach term $tree_loads {
    foreach sink [leaf_sinks [$term getInst]] {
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
set last_tap [lindex $taps end]

# Hang every sink of the port, gates and macros included, on the last tap
foreach term $tree_loads {
    $term disconnect
    $term connect $last_tap
}

# Place each clock gate
# A gate that clocks a macro stands on the row nearest the macro's clock pin,
# since the pin channels hold no rows. Any other gate moves to the centroid
# of its loads, since the placer leaves a gate near its enable logic, up to
# 80 um from the registers that it clocks. Gates behind gates are placed
# first, so that their own gate sees them where they stay.
foreach gate [lreverse $gates] {
    set sinks [loads [[$gate findITerm GCLK] getNet]]
    set macro_pin NULL
    foreach term $sinks {
        if {[[[$term getInst] getMaster] isBlock]} {
            set macro_pin $term
        }
    }
    if {$macro_pin ne "NULL"} {
        lassign [$macro_pin getAvgXY] found pin_x pin_y
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set x [expr {min(max($pin_x, [$box xMin] + 2 * $dbu), [$box xMax] - 2 * $dbu)}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        lassign $best distance x y
        place_near $gate [expr {$x / $dbu}] [expr {$y / $dbu}]
        puts [format "cts: gate %s %.1f um from its macro's clock pin" [$gate getName] [expr {$distance / $dbu}]]
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach term $sinks {
        lassign [center [$term getInst] $dbu] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    place_near $gate [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Put the divider beside the cfg_clk gate
# The divider drives the gate's enable. As an ordinary sink beside it, the
# divider is clocked after the gate, which the gate's hold check needs.
lassign [center $cfg_gate $dbu] x y
place_near $divider [expr {$x + 1.5}] $y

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

# Take cfg_clk out of the constraints while the tree is built
# The builder stops at the source of a generated clock and clocks the cfg_clk
# gate as a plain sink, which put the register side 100 ps behind the core
# sinks. Without it the gate is a gate like the others, and the tree below
# the last tap balances the register side with the core sinks. The post-tree
# hook reads the constraints again.
delete_generated_clock [get_clocks cfg_clk]

# Build the branches behind the clock gates, deepest first
# A branch is balanced only against the branches below it that are built
# already. The register side's own gates stand behind the cfg_clk gate, and
# built in one call with it they arrived up to 60 ps after its ungated flops.
foreach gate $gates {
    set depth($gate) 0
}
foreach gate $gates {
    foreach term [loads [[$gate findITerm GCLK] getNet]] {
        set inst [$term getInst]
        if {[info exists depth($inst)]} {
            set depth($inst) [expr {max($depth($inst), $depth($gate) + 1)}]
        }
    }
}
set deepest [tcl::mathfunc::max {*}[lmap gate $gates {set depth($gate)}]]
for {set level $deepest} {$level >= 0} {incr level -1} {
    set branch_nets {}
    foreach gate $gates {
        if {$depth($gate) == $level} {
            lappend branch_nets [[[$gate findITerm GCLK] getNet] getName]
        }
    }
    puts "cts: building [llength $branch_nets] branches at depth $level"
    clock_tree_synthesis -clk_nets $branch_nets {*}$tree_options
}

# Leave the tree below the last tap to the step's own call
# Built after the branches, that tree sees their delay behind the gates and
# balances the registers and macros on the tap against them.
set ::env(CTS_ARGS) [concat [list -clk_nets [$last_tap getName]] $tree_options]
