# Macro placement for ccf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_box [list $core_left $core_bottom $core_right $core_top]
set site_width 0.054

# Pin channels between facing pin edges, and the tap banks' shift along
# their rows, from the layout's figures
set channel $::env(CCF_PAIR_CHANNEL)
set bank_channel $::env(CCF_BANK_CHANNEL)
set pair_gap $::env(CCF_PAIR_GAP)
set north_shift $::env(CCF_TB0_SHIFT)
set south_shift $::env(CCF_TB1_SHIFT)

# Find the macros by instance name
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    # Flat names keep the hierarchy as escaped slashes
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_input/u_ib([0-7])/} $name -> index]} {
        set macro(ib$index) $inst
    } elseif {[regexp {^u_output/u_ob([0-3])/} $name -> index]} {
        set macro(ob$index) $inst
    } elseif {[regexp {^u_taps/u_tb([01])/} $name -> index]} {
        set macro(tb$index) $inst
    } else {
        utl::error FLW 901 "Macro $name is not in the floorplan"
    }
}
foreach key {ib0 ib1 ib2 ib3 ib4 ib5 ib6 ib7 ob0 ob1 ob2 ob3 tb0 tb1} {
    if {![info exists macro($key)]} {
        utl::error FLW 902 "No macro found for $key"
    }
}

# Hooks run inside a procedure of the flow, so these take what they need as arguments
proc macro_size {inst dbu} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Put a macro on the placement grid, flush with the north core edge, or as
# far above the south core edge as lift
proc place_on_grid {inst x row orient core dbu {lift 0.0}} {
    lassign $core core_left core_bottom core_right core_top
    set row_height 0.27
    set site_width 0.054
    lassign [macro_size $inst $dbu] width height
    set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    if {$row eq "north"} {
        set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height + 1e-6) * $row_height}]
    } else {
        set y [expr {$core_bottom + $lift}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set buffer_width [lindex [macro_size $macro(ib0) $dbu] 0]

# Size the strip of port cells under the south input buffers
# The strip holds CCF_PORT_ROWS rows and the row halo of IB4 to IB7.
set row_height 0.27
set strip_rows $::env(CCF_PORT_ROWS)
set strip_height [expr {ceil(($::env(MACRO_ROWS_HALO_Y) + $strip_rows * $row_height) / $row_height - 1e-6) * $row_height}]

# Round the lift down to the M4 tracks, where the macro placement snaps the
# macros anyway. Rounding up would push the row halo over one more band row.
set track [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set strip_height [expr {floor($strip_height / $track + 1e-6) * $track}]

# Input buffers, west
# Each pair is mirrored so that both pin edges face one channel, and the
# pairs stand back to back. IB0 to IB3 hold one set, IB4 to IB7 the other.
set pair_width [expr {2 * $buffer_width + $channel}]
foreach {row first lift} [list north 0 0.0 south 4 $strip_height] {
    for {set pair 0} {$pair < 2} {incr pair} {
        set left [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
        set right [expr {$left + $buffer_width + $channel}]
        set west [expr {$first + 2 * $pair}]
        set east [expr {$west + 1}]
        set box_west [place_on_grid $macro(ib$west) $left $row MY $core_box $dbu $lift]
        set box_east [place_on_grid $macro(ib$east) $right $row R0 $core_box $dbu $lift]
        lappend channels [list [lindex $box_west 2] [lindex $box_west 1] [lindex $box_east 0] [lindex $box_west 3]]
    }
}
set input_end [expr {$core_left + 2 * $pair_width + $pair_gap}]

# Tap banks, north and south of the lanes
# Each bank's pin edge faces a channel on its west side. Unshifted, both
# banks stand in one column beside the input buffers, so that the tap read
# mux sits between both lanes at the same distance from either bank. A bank
# moved east along its row leaves rows between the input buffers and its
# channel, and the tap cell hook cuts the rows in its channel.
foreach {key row shift} [list tb0 north $north_shift tb1 south $south_shift] {
    set bank_left [expr {$input_end + $bank_channel + $shift}]
    set box [place_on_grid $macro($key) $bank_left $row R0 $core_box $dbu]
    set box_$row $box
    if {$row eq "north"} {
        set channel_box [list [lindex $box 1] $core_top]
    } else {
        set channel_box [list $core_bottom [lindex $box 3]]
    }
    if {$shift == 0} {
        lappend channels [list $input_end [lindex $channel_box 0] [lindex $box 0] [lindex $channel_box 1]]
    } else {
        lappend channels [list [expr {[lindex $box 0] - $bank_channel}] [lindex $channel_box 0] \
            [lindex $box 0] [lindex $channel_box 1]]
    }
}

# Output buffers, east corners
set left [expr {$core_right - $pair_width}]
set right [expr {$core_right - $buffer_width}]
foreach {row west east} {north 0 1 south 2 3} {
    set box_west [place_on_grid $macro(ob$west) $left $row MY $core_box $dbu]
    set box_east [place_on_grid $macro(ob$east) $right $row R0 $core_box $dbu]
    lappend channels [list [lindex $box_west 2] [lindex $box_west 1] [lindex $box_east 0] [lindex $box_west 3]]
}

# Fix the macros
foreach key [array names macro] {
    $macro($key) setPlacementStatus FIRM
}

# Keep the placer out of the pin channels, which the macro pins need for escape
# The row halo already removes most rows there. The blockages are soft,
# because the end caps of the rows beside the tap banks reach into them.
foreach box $channels {
    lassign $box x1 y1 x2 y2
    create_blockage -soft -region [list $x1 $y1 $x2 $y2]
    puts [format "macros: channel %.2f %.2f %.2f %.2f (%.2f um)" $x1 $y1 $x2 $y2 [expr {$x2 - $x1}]]
}

# Report the strip, which the tap cell hook blocks
set strip_right [lindex $box_south 0]
if {$south_shift != 0} {
    set strip_right [expr {double([[$macro(ib7) getBBox] xMax]) / $dbu + $::env(MACRO_ROWS_HALO_X)}]
}
set strip_box [list $core_left $core_bottom $strip_right [expr {$core_bottom + $strip_height}]]
puts [format "macros: port cell strip %.2f %.2f %.2f %.2f (%d rows, %.2f um with the row halo)" {*}$strip_box \
    $strip_rows $strip_height]
