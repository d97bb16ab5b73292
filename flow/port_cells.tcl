# Port cells for ccf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Buffer strengths, weakest first, by the drive of their output stage
set ladder {2 BUFx2 3 BUFx3 4 BUFx4 6 BUFx6f 8 BUFx8 12 BUFx12f 16 BUFx16f 24 BUFx24}

# Strength rule
# A port cell drives the pin capacitance behind it and the wire (0.17 fF/um
# on the platform's estimate) to the centroid of those pins, or for an
# output the wire from its pin to the core. The loads stand where the first placement put them, but never nearer
# than the nearest row outside the strip, because the first placement runs
# without the pins and its cells do not yet keep out of the strip. Repair
# puts a repeater on a longer wire about every reach, so no more than one
# reach is counted. The cell takes the weakest strength whose drive carries
# the load at load_per_drive or less.
set wire_cap 0.17
set reach 60.0
set load_per_drive 2.5

# Find the strip's hard blockage, which the floorplan made
set strip ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] == [$core yMin] && [$box xMin] == [$core xMin]} {
        set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set strip_blockage $blockage
    }
}
if {$strip eq ""} {
    utl::error FLW 943 "no hard blockage over the port cell strip"
}

# Note the rows open to the placer, outside the strip
set open_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $strip 3] || [$box xMin] >= [lindex $strip 2]} {
        lappend open_rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] \
            [expr {double([$box xMax]) / $dbu}]]
    }
}

# Hooks run inside a procedure of the flow, so these take what they need as arguments
proc pin_cap {master pin} {
    set pattern [string map {[ \\[ ] \\]} "*/$master/$pin"]
    set ports [get_lib_pins -quiet $pattern]
    if {[llength $ports] == 0} {
        utl::error FLW 944 "no Liberty pin $master/$pin"
    }
    return [get_property [lindex $ports 0] capacitance]
}

proc centre {object dbu} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest_open_row {rows x y} {
    set best ""
    foreach row $rows {
        lassign $row left middle right
        set distance [expr {max(0.0, $left - $x, $x - $right) + abs($middle - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc choose_strength {ladder load load_per_drive} {
    foreach {drive name} $ladder {
        if {$load <= $drive * $load_per_drive} {
            return $name
        }
    }
    return $name
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Insert or take over one cell per port
# An input drives a buffer of its own, unless its only load is a buffer
# already, and an output is driven by one, unless its driver is a buffer
# that drives the port alone. A scan_out gate gets a buffer too, since
# sign-off wants a buffer between logic and every port. The clock's first cell is
# the trunk buffer of the tree, and unread inputs have no cell.
set cells {}
set unused {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach port [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
    lassign $port name term
    if {[$term getSigType] ne "SIGNAL" || $name eq "core_clk"} {
        continue
    }
    set direction [$term getIoType]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unused $name
        continue
    }
    set safe_name [string map {[ _ ] {}} $name]
    set tie ""
    if {$direction eq "INPUT"} {
        set loads [$net getITerms]
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [is_buffer $first] && ![$first isFixed]} {
            set cell $first
        } else {
            set cell [odb::dbInst_create $block $buffer_master "input_buffer_$safe_name"]
            set driven [odb::dbNet_create $block "${safe_name}_buffered"]
            foreach load $loads {
                $load disconnect
                $load connect $driven
            }
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $driven
        }
        set driven [[$cell findITerm Y] getNet]
    } else {
        set terms [$net getITerms]
        set drivers [lmap iterm $terms {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        set driver [lindex $drivers 0]
        if {[llength $terms] == 1 && [llength $drivers] == 1 && [is_buffer $driver] && ![$driver isFixed]} {
            set cell $driver
        } else {
            set cell [odb::dbInst_create $block $buffer_master "output_buffer_$safe_name"]
            set inner [odb::dbNet_create $block "${safe_name}_unbuffered"]
            foreach iterm $terms {
                $iterm disconnect
                $iterm connect $inner
            }
            [$cell findITerm A] connect $inner
            [$cell findITerm Y] connect $net
        }
        set driven $net

        # A constant output keeps its tie cell beside its buffer
        set source [[$cell findITerm A] getNet]
        set source_terms [$source getITerms]
        if {[llength $source_terms] == 2} {
            foreach iterm $source_terms {
                if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
                    set tie [$iterm getInst]
                }
            }
        }

        # A scan_out gate stands beside its buffer in the same way
        foreach iterm $source_terms {
            if {[$iterm isOutputSignal] && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
                set tie [$iterm getInst]
            }
        }
    }

    # Size the cell by the pins and the wire that it drives
    lassign [centre $term $dbu] pin_x pin_y
    set load 0.0
    set sum_x 0.0
    set sum_y 0.0
    set placed 0
    foreach iterm [$driven getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set load [expr {$load + [pin_cap [[$inst getMaster] getName] [[$iterm getMTerm] getName]]}]
        lassign [centre $inst $dbu] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr placed
    }
    if {$direction eq "OUTPUT"} {
        set load [expr {$load + [get_property [get_nets [string map {[ \\[ ] \\]} [$driven getName]]] pin_capacitance]}]
        set distance [expr {max($core_left - $pin_x, $pin_x - $core_right, 0) + max($core_bottom - $pin_y, $pin_y - $core_top, 0)}]
    } else {
        set distance [nearest_open_row $open_rows $pin_x $pin_y]
        if {$placed > 0} {
            set distance [expr {max($distance, abs($sum_x / $placed - $pin_x) + abs($sum_y / $placed - $pin_y))}]
        }
    }
    set load [expr {$load + $wire_cap * min($distance, $reach)}]

    if {[is_buffer $cell]} {
        set strength [choose_strength $ladder $load $load_per_drive]
        set master [$db findMaster "${strength}_ASAP7_75t_L"]
        if {[[$cell getMaster] getName] ne [$master getName]} {
            $cell swapMaster $master
        }
    }
    lappend cells [list $name $term $cell $tie [[$cell getMaster] getWidth] $load $distance]
}
puts "port_cells: [llength $cells] port cells, unused inputs: [join $unused { }]"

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

# Find the free sites of the row nearest a point, nearest along it
proc nearest_sites {taken_name rows row_height point_x point_y width} {
    upvar 1 $taken_name taken
    set best {}
    set by_distance {}
    foreach row_entry $rows {
        lassign $row_entry row x1 y1 x2 site_width
        set across [expr {abs($y1 + $row_height / 2 - $point_y)}]
        set along [expr {max(0, $x1 - $point_x, $point_x - $x2)}]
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
        set middle [expr {round(double($point_x - $x1 - $width / 2) / $site_width)}]
        set middle [expr {min(max($middle, 0), $limit - $count)}]
        for {set step 0} {$step <= $limit} {incr step} {
            set reach [expr {$step * $site_width + $across}]
            if {$best ne "" && $reach >= [lindex $best 0]} {
                break
            }
            foreach site [list [expr {$middle - $step}] [expr {$middle + $step}]] {
                if {![sites_free taken $row $site $count $limit]} {
                    continue
                }
                set x [expr {$x1 + $site * $site_width}]
                set cost [expr {abs($x + $width / 2 - $point_x) + $across}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $site $count $x $y1]
                }
            }
        }
    }
    return $best
}

# Fix a cell on the sites found, so that repair and legalization leave it
proc fix_cell {taken_name inst best} {
    upvar 1 $taken_name taken
    lassign $best cost row site count x y
    for {set offset 0} {$offset < $count} {incr offset} {
        set taken($row,[expr {$site + $offset}]) 1
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# Place each cell on the row nearest its pin, widest first
# The wide cells of the south run are wider than one pin pitch, so they take
# their sites first and the narrow ones fill in around them.
foreach entry [lsort -integer -decreasing -index 4 $cells] {
    lassign $entry name term cell tie width load distance
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best [nearest_sites taken $rows $row_height $pin_x $pin_y $width]

    # Step a buffer down the ladder where wider cells have taken the sites
    # at its pin, so that it stands within 2 um of the nearest row
    set allowed [expr {([nearest_open_row $open_rows [expr {double($pin_x) / $dbu}] \
        [expr {double($pin_y) / $dbu}]] + 1.95) * $dbu}]
    while {$best ne "" && [lindex $best 0] > $allowed && [is_buffer $cell]} {
        set index [lsearch -exact $ladder [string map {_ASAP7_75t_L {}} [[$cell getMaster] getName]]]
        if {$index < 3} {
            break
        }
        $cell swapMaster [$db findMaster "[lindex $ladder [expr {$index - 2}]]_ASAP7_75t_L"]
        set width [[$cell getMaster] getWidth]
        set best [nearest_sites taken $rows $row_height $pin_x $pin_y $width]
    }
    if {$best eq ""} {
        utl::error FLW 941 "no free site for the cell of $name"
    }
    fix_cell taken $cell $best
    [$term getNet] setDoNotTouch 1
    puts [format "port_cells: %s %s %s (%s) at %.2f um, %.1f fF over %.1f um" $name \
        [expr {[$term getIoType] eq "INPUT" ? "drives" : "is driven by"}] [$cell getName] \
        [[$cell getMaster] getName] [expr {double([lindex $best 0]) / $dbu}] $load $distance]

    # Put the tie cell of a constant output, or the scan_out gate, next to its buffer
    if {$tie ne ""} {
        set box [$cell getBBox]
        set best [nearest_sites taken $rows $row_height [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] [[$tie getMaster] getWidth]]
        if {$best eq ""} {
            utl::error FLW 942 "no free site for the cell behind the buffer of $name"
        }
        fix_cell taken $tie $best
    }
}

# Open the strip's hard blockage around the fixed cells in it
# Placement checks refuse a fixed cell under a hard blockage, so the strip
# blockage is replaced by one blockage per gap between the fixed cells of
# each strip row, and one over the halo above the rows.
lassign $strip strip_left strip_bottom strip_right strip_top
odb::dbBlockage_destroy $strip_blockage
set rows_top $strip_bottom
set pieces 0
foreach row_entry $rows {
    lassign $row_entry row x1 y1 x2 site_width
    if {$y1 < $strip_bottom || $y1 + $row_height > $strip_top || $x1 >= $strip_right} {
        continue
    }
    set rows_top [expr {max($rows_top, $y1 + $row_height)}]
    set spans {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] == $y1 && [$box xMin] < $strip_right} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set x $strip_left
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $x} {
            odb::dbBlockage_create $block $x $y1 $left [expr {$y1 + $row_height}]
            incr pieces
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < $strip_right} {
        odb::dbBlockage_create $block $x $y1 $strip_right [expr {$y1 + $row_height}]
        incr pieces
    }
}
if {$rows_top < $strip_top} {
    odb::dbBlockage_create $block $strip_left $rows_top $strip_right $strip_top
    incr pieces
}
puts "port_cells: the strip blockage stands in $pieces pieces around the fixed cells"

# Place the spare cell groups around the fixed port cells
source [file join [file dirname [info script]] spare_place.tcl]
