# Scan chain stitching for ccf

set chain_count 16
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Note the register side, whose flops go last in their chain
# They hang on the cfg_clk branch of the tree, so each chain then has one
# shift path from a core_clk flop into that branch.
foreach cell [all_registers -clock cfg_clk -cells] {
    set register_side([string map {\\ {}} [get_full_name $cell]]) 1
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 921 "only $flop_count scan flops for $chain_count chains"
}

# Whether the QN of one flop is the net on the D of another
proc drives_data {from to} {
    set net [[$from findITerm QN] getNet]
    return [expr {$net ne "NULL" && $net eq [[$to findITerm D] getNet]}]
}
set moved 0
set ties_removed 0

# Cut the die into strips of equal flop count, one chain each
# A chain runs south along the west half of its strip and back north along
# the east half, so that it starts and ends near the scan pins in the north.
set by_x [lsort -real -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
    set core_side {}
    set cfg_side {}
    foreach flop [concat $down $up] {
        set inst [lindex $flop 0]
        if {[info exists register_side([string map {\\ {}} [$inst getName]])]} {
            lappend cfg_side $inst
        } else {
            lappend core_side $inst
        }
    }
    set order($chain) [concat $core_side $cfg_side]

    # Never link a flop after the flop that drives its D, since its D and SI
    # would then share one net: take the next flop in its place.
    set count [llength $order($chain)]
    for {set index 1} {$index < $count} {incr index} {
        set inst [lindex $order($chain) $index]
        if {![drives_data [lindex $order($chain) [expr {$index - 1}]] $inst]} {
            continue
        }
        for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
            set candidate [lindex $order($chain) $other]
            if {![drives_data [lindex $order($chain) [expr {$index - 1}]] $candidate]
                && ![drives_data $candidate $inst]} {
                break
            }
        }
        if {$other == $count} {
            utl::error FLW 922 "chain $chain: no flop to put between [[lindex $order($chain) [expr {$index - 1}]] getName] and [$inst getName]"
        }
        set order($chain) [lreplace $order($chain) $other $other $inst]
        set order($chain) [lreplace $order($chain) $index $index $candidate]
        incr moved
    }

    # Never end a chain on the first stage of a synchronizer
    set tail [lindex $order($chain) end]
    if {[regexp {(sync_stage1|u_stage1)} [$tail getName]]} {
        set order($chain) [lreplace $order($chain) end-1 end $tail [lindex $order($chain) end-1]]
    }
}

# Hooks run inside a procedure of the flow, so the block comes as an argument
proc output_net {block inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $term connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    set net [$input_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_term connect $net
    }
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # Free scan_out from its tie cell
    set port_net [$output_term getNet]
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            $term disconnect
            set loads 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                set inputs {}
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [$other isInputSignal]} {
                        lappend inputs [$other getNet]
                    }
                }
                odb::dbInst_destroy $driver

                # Remove a tie cell that the removed buffer leaves without loads
                foreach input $inputs {
                    set terms [$input getITerms]
                    if {[llength $terms] != 1} {
                        continue
                    }
                    set tie [[lindex $terms 0] getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $input
                        incr ties_removed
                    }
                }
            }
        }
    }

    # Gate scan_out with scan_en, so that it stays low outside scan shift
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    puts "scan_stitch: chain $chain holds [llength $order($chain)] flops, ends at [[lindex $order($chain) end] getName]"
}
puts "scan_stitch: $flop_count scan flops in $chain_count chains, $moved moved off the flop that drives their D, $ties_removed tie cells removed"
