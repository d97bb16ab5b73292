# Spare cell grid for ccf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the cell order and the areas of the grid
set roles {}
set areas {}
set table [open [file join [file dirname [info script]] .. $::env(CCF_SPARES)]]
foreach line [split [read $table] "\n"] {
    switch -- [lindex $line 0] {
        cell {lappend roles [lindex $line 1]}
        area {
            lassign $line - name bound x1 y1 x2 y2
            lappend areas [list $name [expr {round($bound * $dbu)}] [expr {round($x1 * $dbu)}] \
                [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        }
    }
}
close $table
set areas [lsort -integer -index 1 $areas]
if {[llength $roles] == 0 || [llength $areas] == 0} {
    utl::error FLW 973 "$::env(CCF_SPARES) gives no cells or no areas"
}

# Collect the groups in their cell order
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d\d)_(\w+)$} [$inst getName] -> group role]} {
        set member($group,$role) $inst
        if {$group ni $groups} {
            lappend groups $group
        }
    }
}
set groups [lsort $groups]
set width 0
foreach group $groups {
    set cells {}
    set group_width 0
    foreach role $roles {
        if {![info exists member($group,$role)]} {
            utl::error FLW 974 "spare group $group has no $role"
        }
        lappend cells $member($group,$role)
        incr group_width [[$member($group,$role) getMaster] getWidth]
    }
    set group_cells($group) $cells
    set width [expr {max($width, $group_width)}]
}
if {[llength $groups] == 0} {
    utl::error FLW 975 "no spare groups to place"
}

# Find the port cell strip under IB4 to IB7, which takes no spares
set strip_top ""
set strip_right ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_input/u_ib[4-7]/u_macro$} $name]} {
        set bottom [[$inst getBBox] yMin]
        if {$strip_top eq "" || $bottom < $strip_top} {
            set strip_top $bottom
        }
    } elseif {[regexp {^u_taps/u_tb1/u_macro$} $name]} {
        set strip_right [[$inst getBBox] xMin]
    }
}
if {$strip_top eq "" || $strip_right eq ""} {
    utl::error FLW 976 "the south input buffers or TB1 are not placed"
}

# The strip ends at TB1, or where TB1 is moved along its row, at the row halo
# east of IB7
if {$::env(CCF_TB1_SHIFT) != 0} {
    set ib7 [[$block findInst u_input/u_ib7/u_macro] getBBox]
    set strip_right [expr {[$ib7 xMax] + round($::env(CCF_ROWS_HALO_X) * $dbu)}]
}

# Note the rows, and the spans that fixed cells and blockages hold in them
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_info($row_count) [list $row [$box xMin] [$box yMin] [$box xMax] $site_width \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    set row_taken($row_count) {}
    lappend rows_by_y([$box yMin]) $row_count
    set row_height [expr {[$box yMax] - [$box yMin]}]
    incr row_count
}

proc mark_taken {info_name taken_name by_y_name row_height box} {
    upvar 1 $info_name row_info $taken_name row_taken $by_y_name rows_by_y
    lassign $box left bottom right top
    foreach y [array names rows_by_y] {
        if {$y + $row_height <= $bottom || $y >= $top} {
            continue
        }
        foreach index $rows_by_y($y) {
            lassign $row_info($index) row x1 y1 x2
            if {$right > $x1 && $left < $x2} {
                lappend row_taken($index) [list $left $right]
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        mark_taken row_info row_taken rows_by_y $row_height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_taken row_info row_taken rows_by_y $row_height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free span of the group's width whose centre is nearest a point,
# within limit along the axes
proc free_span {info_name taken_name width point_x point_y limit} {
    upvar 1 $info_name row_info $taken_name row_taken
    set order {}
    foreach index [lsort -integer [array names row_info]] {
        lappend order [list [expr {abs([lindex $row_info($index) 5] - $point_y)}] $index]
    }
    set best ""
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry across index
        if {$across > $limit || ($best ne "" && $across >= [lindex $best 0])} {
            break
        }
        lassign $row_info($index) row x1 y1 x2 site_width
        set sites [expr {($width + $site_width - 1) / $site_width}]
        set span [expr {$sites * $site_width}]
        set free $x1
        foreach interval [concat [lsort -integer -index 0 $row_taken($index)] [list [list $x2 $x2]]] {
            lassign $interval left right
            set first [expr {$x1 + (($free - $x1 + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$x1 + (($left - $x1) / $site_width) * $site_width - $span}]
            if {$last >= $first} {
                set x [expr {$x1 + round(double($point_x - $span / 2 - $x1) / $site_width) * $site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x + $span / 2 - $point_x) + $across}]
                if {$cost <= $limit && ($best eq "" || $cost < [lindex $best 0])} {
                    set best [list $cost $index $x $span]
                }
            }
            set free [expr {max($free, $right)}]
        }
    }
    return $best
}

# Fix a group on a span and note its centre
proc place_group {info_name taken_name cells spot} {
    upvar 1 $info_name row_info $taken_name row_taken
    lassign $spot cost index x span
    lassign $row_info($index) row x1 y1 x2 site_width y
    lappend row_taken($index) [list $x [expr {$x + $span}]]
    set left $x
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y1
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
    return [list [expr {$x + $span / 2}] $y]
}

# Lay the grid of each area, the narrow bounds first
# Rows of groups stand one pitch apart, anchored a quarter pitch inside the
# core, and every other row is shifted by half a pitch. A grid point without
# a free span within half a pitch lies over a macro and takes no group, and
# one that a group of an earlier area already serves is left out.
set core_left [$core xMin]
set core_bottom [$core yMin]
set centres {}
set free_groups $groups
set on_grid 0
foreach area $areas {
    lassign $area name pitch x1 y1 x2 y2
    set quarter [expr {$pitch / 4}]
    for {set line 0} {$core_bottom + $quarter + $line * $pitch <= $y2} {incr line} {
        set y [expr {$core_bottom + $quarter + $line * $pitch}]
        if {$y < $y1} {
            continue
        }
        set x [expr {$core_left + $quarter + ($line % 2) * $pitch / 2}]
        for {} {$x <= $x2} {incr x $pitch} {
            if {$x < $x1} {
                continue
            }
            set served 0
            foreach other $areas {
                lassign $other - other_pitch ox1 oy1 ox2 oy2
                if {$other_pitch < $pitch && $x >= $ox1 && $x <= $ox2 && $y >= $oy1 && $y <= $oy2} {
                    set served 1
                }
            }
            foreach centre $centres {
                if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $quarter} {
                    set served 1
                }
            }
            if {$served} {
                continue
            }
            set spot [free_span row_info row_taken $width $x $y [expr {$pitch / 2}]]
            if {$spot eq ""} {
                continue
            }
            if {[llength $free_groups] == 0} {
                utl::error FLW 977 "the grid needs more than the [llength $groups] spare groups of $::env(CCF_SPARES)"
            }
            set group [lindex $free_groups 0]
            set free_groups [lrange $free_groups 1 end]
            lappend centres [place_group row_info row_taken $group_cells($group) $spot]
            incr on_grid
        }
    }
}

# Sample the rows about every micron, with the area and bound of each sample
set samples_x {}
set samples_y {}
set samples_bound {}
set samples_area {}
foreach index [lsort -integer [array names row_info]] {
    lassign $row_info($index) row x1 y1 x2 site_width y
    if {$y1 < $strip_top && $x1 < $strip_right} {
        continue
    }
    set step [expr {max(1, $dbu / $site_width) * $site_width}]
    if {[info exists ::env(CCF_SPARE_SAMPLE_SITES)]} {
        set step [expr {$::env(CCF_SPARE_SAMPLE_SITES) * $site_width}]
    }
    for {set x [expr {$x1 + $site_width / 2}]} {$x < $x2} {incr x $step} {
        foreach area $areas {
            lassign $area name bound ax1 ay1 ax2 ay2
            if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} {
                break
            }
        }
        lappend samples_x $x
        lappend samples_y $y
        lappend samples_bound $bound
        lappend samples_area $name
    }
}

proc nearer {samples_x samples_y distances centre} {
    lassign $centre centre_x centre_y
    return [lmap x $samples_x y $samples_y distance $distances {
        expr {min($distance, abs($centre_x - $x) + abs($centre_y - $y))}
    }]
}

proc worst_sample {distances samples_bound} {
    set worst 0
    set excess ""
    set index 0
    foreach distance $distances bound $samples_bound {
        if {$excess eq "" || $distance - $bound > $excess} {
            set excess [expr {$distance - $bound}]
            set worst $index
        }
        incr index
    }
    return $worst
}

# Find the point near a sample from which a group brings the most samples
# within their bound
# The samples lie a micron apart, so each is held a micron inside its bound,
# and three more for the span, which may stand off the point.
proc best_point {samples_x samples_y samples_bound distances worst margin} {
    set worst_x [lindex $samples_x $worst]
    set worst_y [lindex $samples_y $worst]
    set reach [expr {[lindex $samples_bound $worst] * 4 / 5}]
    set open {}
    foreach x $samples_x y $samples_y bound $samples_bound distance $distances {
        if {$distance > $bound - $margin && abs($x - $worst_x) + abs($y - $worst_y) < 3 * $reach} {
            lappend open [list $x $y [expr {$bound - 4 * $margin}]]
        }
    }
    set best [list -1 $worst_x $worst_y]
    set step [expr {2 * $margin}]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
        for {set dy [expr {abs($dx) - $reach}]} {$dy <= $reach - abs($dx)} {incr dy $step} {
            set x [expr {$worst_x + $dx}]
            set y [expr {$worst_y + $dy}]
            set count 0
            foreach sample $open {
                lassign $sample sample_x sample_y within
                if {abs($sample_x - $x) + abs($sample_y - $y) <= $within} {
                    incr count
                }
            }
            if {$count > [lindex $best 0]} {
                set best [list $count $x $y]
            }
        }
    }
    return [lrange $best 1 2]
}

# Place the other groups where the distance is largest against its bound
set distances [lmap x $samples_x {expr {1e12}}]
foreach centre $centres {
    set distances [nearer $samples_x $samples_y $distances $centre]
}
foreach group $free_groups {
    set worst [worst_sample $distances $samples_bound]
    set bound [lindex $samples_bound $worst]
    lassign [best_point $samples_x $samples_y $samples_bound $distances $worst $dbu] x y
    set spot [free_span row_info row_taken $width $x $y [expr {$bound / 2}]]
    if {$spot eq ""} {
        set spot [free_span row_info row_taken $width [lindex $samples_x $worst] [lindex $samples_y $worst] $bound]
    }
    if {$spot eq ""} {
        utl::error FLW 979 "no free span for spare group $group near [lindex $samples_x $worst] [lindex $samples_y $worst]"
    }
    set centre [place_group row_info row_taken $group_cells($group) $spot]
    lappend centres $centre
    set distances [nearer $samples_x $samples_y $distances $centre]
}

# Report the largest distance in each area
foreach distance $distances bound $samples_bound name $samples_area x $samples_x y $samples_y {
    if {![info exists largest($name)] || $distance - $bound > [lindex $largest($name) 0] - [lindex $largest($name) 1]} {
        set largest($name) [list $distance $bound $x $y]
    }
}
puts "spare_place: [llength $groups] groups, $on_grid on the grid and [llength $free_groups] where the distance was largest"
set over {}
foreach name [lsort [array names largest]] {
    lassign $largest($name) distance bound x y
    puts [format "spare_place: %s, largest distance %.1f um of %.0f at %.1f %.1f" $name \
        [expr {double($distance) / $dbu}] [expr {double($bound) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$distance > $bound} {
        lappend over $name
    }
}
if {[llength $over] > 0} {
    utl::warn FLW 978 "spare groups beyond their bound in [join $over {, }]"
}
