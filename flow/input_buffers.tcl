# Input buffers for ccf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Give every input but the clock one buffer of its own
# The flow's port buffering skips an input under case analysis (test_mode),
# so such an input gets its buffer here.
set buffers {}
set unused {}
foreach port [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
    lassign $port name term
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $name eq "core_clk"} {
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unused $name
        continue
    }
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    set first_master [[$first getMaster] getName]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} $first_master] && ![$first isFixed]} {
        if {$first_master ne [$buffer_master getName]} {
            $first swapMaster $buffer_master
        }
        set buffer $first
    } else {
        set safe_name [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block $buffer_master "input_buffer_$safe_name"]
        set buffered [odb::dbNet_create $block "${safe_name}_buffered"]
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
    }
    lappend buffers [list $name $term $buffer]
}
puts "input_buffers: [llength $buffers] input buffers, unused inputs: [join $unused { }]"

# Note the sites that fixed cells hold
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
    set entry [list $row [$box xMin] [$box yMin] [$box xMax] $site_width]
    lappend rows $entry
    lappend rows_at([$box yMin]) $entry
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set entries {}
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[info exists rows_at($y)]} {
            lappend entries {*}$rows_at($y)
        }
    }
    foreach entry $entries {
        lassign $entry row x1 y1 x2 site_width
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set first_site [expr {max(0, ([$box xMin] - $x1) / $site_width)}]
        set last_site [expr {([$box xMax] - $x1 + $site_width - 1) / $site_width - 1}]
        for {set site $first_site} {$site <= $last_site} {incr site} {
            set taken($row,$site) 1
        }
    }
}

# Hooks run inside a procedure of the flow, so the site map comes by name
proc sites_free {taken_name row site count limit} {
    upvar 1 $taken_name taken
    if {$site < 0 || $site + $count > $limit} {
        return 0
    }
    for {set offset 0} {$offset < $count} {incr offset} {
        if {[info exists taken($row,[expr {$site + $offset}])]} {
            return 0
        }
    }
    return 1
}

# Place each buffer on the free sites of the nearest row nearest its pin
foreach entry $buffers {
    lassign $entry name term buffer
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set best {}
    foreach row_entry $rows {
        lassign $row_entry row x1 y1 x2 site_width
        set across [expr {abs($y1 + $row_height / 2 - $pin_y)}]
        set along [expr {max(0, $x1 - $pin_x, $pin_x - $x2)}]
        lappend by_distance [list [expr {$across + $along}] $across $row_entry]
    }
    foreach candidate [lsort -integer -index 0 $by_distance] {
        lassign $candidate distance across row_entry
        if {$best ne "" && $distance >= [lindex $best 0]} {
            break
        }
        lassign $row_entry row x1 y1 x2 site_width
        set count [expr {($width + $site_width - 1) / $site_width}]
        set limit [expr {($x2 - $x1) / $site_width}]
        set centre [expr {round(double($pin_x - $x1 - $width / 2) / $site_width)}]
        set centre [expr {min(max($centre, 0), $limit - $count)}]
        for {set step 0} {$step <= $limit} {incr step} {
            set reach [expr {$step * $site_width + $across}]
            if {$best ne "" && $reach >= [lindex $best 0]} {
                break
            }
            foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {![sites_free taken $row $site $count $limit]} {
                    continue
                }
                set x [expr {$x1 + $site * $site_width}]
                set cost [expr {abs($x + $width / 2 - $pin_x) + $across}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $site $count $x $y1]
                }
            }
        }
    }
    unset by_distance
    if {$best eq ""} {
        utl::error FLW 941 "no free site for the buffer of $name"
    }
    lassign $best cost row site count x y
    for {set offset 0} {$offset < $count} {incr offset} {
        set taken($row,[expr {$site + $offset}]) 1
    }

    # Fix the buffer and its pin net, so that repair and legalization leave them
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    [$term getNet] setDoNotTouch 1
    puts [format "input_buffers: %s drives %s at %.2f um" $name [$buffer getName] [expr {double($cost) / $dbu}]]
}
