# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_count 16

# Note the register side, which stays last in each chain
foreach cell [all_registers -clock cfg_clk -cells] {
    set register_side([string map {\\ {}} [get_full_name $cell]]) 1
}

# Hooks run inside a procedure of the flow, so these take what they need as arguments
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Find the scan inputs behind a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                set output [[output_term $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list $found [dict keys $seen]]
}

# Whether the QN of one flop reaches the D of another, directly or behind
# buffers and inverter pairs, so that its D and SI would carry one signal
proc drives_data {from to} {
    set source [[$from findITerm QN] getNet]
    set net [[$to findITerm D] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        if {$net eq $source && !$inverted} {
            return 1
        }
        set driver [driver_term $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [input_net [$driver getInst]]
    }
    return 0
}

# Whether a flop may stand at a position, next to both neighbours
proc fits {order position} {
    set count [llength $order]
    foreach {left right} [list [expr {$position - 1}] $position $position [expr {$position + 1}]] {
        if {$left >= 0 && $right < $count && [drives_data [lindex $order $left] [lindex $order $right]]} {
            return 0
        }
    }
    return 1
}

# Take a flop's setup slack at its QN, unconstrained as very large
proc setup_slack {inst} {
    set slack [get_property [get_pins "[$inst getName]/QN"] slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# Move the flop with the most setup slack at its QN to the end of a group
proc slack_last {members} {
    if {[llength $members] < 2} {
        return $members
    }
    set best [lindex $members 0]
    foreach inst $members {
        if {[setup_slack $inst] > [setup_slack $best]} {
            set best $inst
        }
    }
    return [concat [lsearch -all -inline -exact -not $members $best] [list $best]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the net that carries a flop's QN, unchanged or inverted twice, whose
# driver stands nearest a point
proc nearest_copy {flop target} {
    lassign [centre $target] x y
    set best NULL
    set pending [list [list [[$flop findITerm QN] getNet] $flop 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net driver inverted
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {!$inverted} {
            lassign [centre $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [is_repeater $inst]} {
                set output [[output_term $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $inst [expr {$inverted ^ [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]]
                }
            }
        }
    }
    if {$best eq "NULL"} {
        return [[$flop findITerm QN] getNet]
    }
    return $best
}

proc same_leaf_pairs {order leaves} {
    set pairs 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[dict get $leaves [lindex $order $index]] eq [dict get $leaves [lindex $order [expr {$index - 1}]]]} {
            incr pairs
        }
    }
    return $pairs
}

# Follow a chain from scan_in to its scan_out gate
proc walk_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set visited [dict create]
    set reached {}
    while {$net ne "NULL"} {
        lassign [scan_loads $net] loads reached
        set following {}
        foreach inst $loads {
            if {![dict exists $visited $inst]} {
                lappend following $inst
            }
        }
        if {[llength $following] == 0} {
            break
        }
        if {[llength $following] > 1} {
            utl::error FLW 951 "chain $chain forks after [llength $order] flops"
        }
        set inst [lindex $following 0]
        dict set visited $inst 1
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL" || [llength $order] < 2 || [[$gate findITerm A] getNet] ni $reached} {
        utl::error FLW 952 "chain $chain does not reach scan_out_gate_$chain"
    }
    return $order
}

# Reorder each chain between its first and last flops
# The end flops stay, so that the long wires to the scan_in port cell and
# the scan_out gate keep the repeaters that placement gave them.
set pairs_before 0
set pairs_after 0
set rewired 0
set moved 0
set freed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [walk_chain $block $chain]
    set count [llength $order]
    set first [lindex $order 0]
    set last [lindex $order end]
    set leaves [dict create]
    set place [dict create]
    set side [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $order $index]
        if {[string match spare_* [$inst getName]]} {
            utl::error FLW 953 "chain $chain holds the spare flop [$inst getName]"
        }
        dict set leaves $inst [[[$inst findITerm CLK] getNet] getName]
        dict set place $inst $index
        dict set side $inst [info exists register_side([string map {\\ {}} [$inst getName]])]
        if {$index > 0 && [dict get $side [lindex $order [expr {$index - 1}]]] > [dict get $side $inst]} {
            utl::error FLW 954 "chain $chain holds [$inst getName] behind the register side"
        }
    }

    # Group the inner flops of each side by leaf, and order the groups by
    # the median place of their flops along the strip. A leaf can hold flops
    # of both runs of a strip, and its mean place then lies where the strip
    # runs far from it. The groups on the leaves of the end flops go next to
    # them, split in two where both ends share a leaf. Each group ends on its
    # flop with the most setup slack, because the hold repair keeps 60 ps of
    # setup in hand and so cannot pad the hop into the next leaf from a
    # critical QN.
    set reordered [list $first]
    foreach flop_side {0 1} {
        set groups [dict create]
        foreach inst [lrange $order 1 end-1] {
            if {[dict get $side $inst] == $flop_side} {
                dict lappend groups [dict get $leaves $inst] $inst
            }
        }
        set ranked {}
        dict for {leaf members} $groups {
            set at_first [expr {[dict get $side $first] == $flop_side && [dict get $leaves $first] eq $leaf}]
            set at_last [expr {[dict get $side $last] == $flop_side && [dict get $leaves $last] eq $leaf}]
            if {$at_first && $at_last} {
                set front {}
                set back {}
                foreach inst $members {
                    if {[dict get $place $inst] < $count / 2} {
                        lappend front $inst
                    } else {
                        lappend back $inst
                    }
                }
                lappend ranked [list -1 [slack_last $front]] [list $count [slack_last $back]]
                continue
            }
            set places [lsort -integer [lmap inst $members {dict get $place $inst}]]
            set median [lindex $places [expr {([llength $places] - 1) / 2}]]
            set rank [expr {$at_first ? -1 : ($at_last ? $count : $median)}]
            lappend ranked [list $rank [slack_last $members]]
        }
        foreach group [lsort -real -index 0 $ranked] {
            lappend reordered {*}[lindex $group 1]
        }
    }
    lappend reordered $last

    # Never put a flop after the flop that drives its D: swap one of the
    # two for the nearest inner flop of the same side that fits
    for {set index 1} {$index < $count} {incr index} {
        if {![drives_data [lindex $reordered [expr {$index - 1}]] [lindex $reordered $index]]} {
            continue
        }
        set done 0
        foreach position [list $index [expr {$index - 1}]] {
            if {$position == 0 || $position == $count - 1} {
                continue
            }
            set inst [lindex $reordered $position]
            for {set step 1} {$step < $count && !$done} {incr step} {
                foreach other [list [expr {$position + $step}] [expr {$position - $step}]] {
                    if {$other <= 0 || $other >= $count - 1} {
                        continue
                    }
                    set candidate [lindex $reordered $other]
                    if {[dict get $side $candidate] != [dict get $side $inst]} {
                        continue
                    }
                    set trial [lreplace [lreplace $reordered $position $position $candidate] $other $other $inst]
                    if {[fits $trial $position] && [fits $trial $other]} {
                        set reordered $trial
                        set done 1
                        incr moved
                        break
                    }
                }
            }
            if {$done} {
                break
            }
        }
        if {!$done} {
            utl::error FLW 955 "chain $chain: no flop fits between [[lindex $reordered [expr {$index - 1}]] getName] and [[lindex $reordered $index] getName]"
        }
    }
    if {[regexp {(sync_stage1|u_stage1)} [$last getName]]} {
        utl::error FLW 956 "chain $chain ends on the synchronizer stage [$last getName]"
    }

    # Connect each scan input whose predecessor changed to the copy of that
    # flop's QN, the QN net or a net behind its buffers and inverter pairs,
    # whose driver stands nearest. Placement repair put about one scan input
    # in eight behind such a buffer to keep it off a critical net, and the
    # new neighbours on a leaf stand elsewhere.
    for {set index 1} {$index < $count} {incr index} {
        set inst [lindex $reordered $index]
        set source [lindex $reordered [expr {$index - 1}]]
        if {[lindex $order [expr {[dict get $place $inst] - 1}]] eq $source} {
            continue
        }
        set term [$inst findITerm SI]
        lappend freed [$term getNet]
        $term disconnect
        $term connect [nearest_copy $source $inst]
        incr rewired
    }
    set new_order($chain) $reordered

    set before [same_leaf_pairs $order $leaves]
    set after [same_leaf_pairs $reordered $leaves]
    incr pairs_before $before
    incr pairs_after $after
    puts [format "scan_reorder: chain %d, %d flops on %d leaves, %d leaf groups before and %d after, %d same-leaf pairs before and %d after" \
        $chain $count [llength [lsort -unique [dict values $leaves]]] [expr {$count - $before}] [expr {$count - $after}] \
        $before $after]
}

# Remove the repeaters and nets that the old order leaves without loads
set removed 0
set destroyed [dict create]
foreach net [lsort -unique $freed] {
    while {$net ne "NULL" && ![dict exists $destroyed $net]} {
        set loaded [expr {[llength [$net getBTerms]] > 0}]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} {
            break
        }
        set driver [driver_term $net]
        set upstream NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![is_repeater $inst] || [$inst isFixed] || [$inst isDoNotTouch]} {
                break
            }
            set upstream [input_net $inst]
            odb::dbInst_destroy $inst
            incr removed
        }
        dict set destroyed $net 1
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Read every chain again in its new order, and hold them within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [walk_chain $block $chain]
    if {$order ne $new_order($chain)} {
        utl::error FLW 957 "chain $chain does not read back in its new order"
    }
    lappend lengths [llength $order]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    utl::error FLW 958 "the chains hold $shortest to $longest flops"
}
puts "scan_reorder: $rewired scan inputs rewired, $moved flops moved off the flop that drives their D, $removed repeaters and [dict size $destroyed] nets removed"
puts "scan_reorder: $pairs_before same-leaf pairs before and $pairs_after after, $shortest to $longest flops a chain"
