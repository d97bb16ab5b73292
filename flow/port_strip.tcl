# Port cell strip for ccf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the strip under IB4 to IB7, from the west core edge to TB1
set strip_top ""
set strip_right ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[regexp {^u_input/u_ib[4-7]/u_macro$} $name]} {
        if {$strip_top eq "" || [$box yMin] < $strip_top} {
            set strip_top [$box yMin]
        }
    } elseif {[regexp {^u_taps/u_tb1/u_macro$} $name]} {
        set strip_right [$box xMin]
    }
}
if {$strip_top eq "" || $strip_right eq ""} {
    utl::error FLW 951 "the south input buffers or TB1 are not placed"
}

# The strip ends at TB1, or where TB1 is moved along its row, at the row halo
# east of IB7
if {$::env(CCF_TB1_SHIFT) != 0} {
    set ib7 [[$block findInst u_input/u_ib7/u_macro] getBBox]
    set strip_right [expr {[$ib7 xMax] + round($::env(CCF_ROWS_HALO_X) * $dbu)}]
}
if {$strip_top <= [$core yMin]} {
    utl::error FLW 952 "the south input buffers stand flush with the core edge, so there is no strip"
}

# Keep every cell but the port cells out of the strip
# The blockage is hard, so that the placer cannot pull the read selects of
# IB4 to IB7 under the macros and repair puts nothing there either. It is
# made after the tap cells, because row cutting removes the rows under a
# hard blockage. The port cells are fixed inside it before global placement.
set strip [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($strip_right) / $dbu}] [expr {double($strip_top) / $dbu}]]
create_blockage -region $strip

# Count the rows that the strip keeps
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_top && [$box xMin] < $strip_right} {
        incr rows
    }
}
puts [format "port_strip: hard blockage %.2f %.2f %.2f %.2f over %d rows" {*}$strip $rows]
if {$rows == 0} {
    utl::error FLW 953 "the strip holds no rows"
}

# Cut the rows in front of a tap bank moved along its row
# Such a bank's channel borders rows, not another macro, so the halos leave
# rows in it. Each row that reaches into the channel, the row that straddles
# the bank's edge too, ends at its west edge, and the end cap moves there
# with it.
set site_x_min ""
foreach {key shift} [list tb0 $::env(CCF_TB0_SHIFT) tb1 $::env(CCF_TB1_SHIFT)] {
    if {$shift == 0} {
        continue
    }
    set bank [$block findInst u_taps/u_${key}/u_macro]
    if {$bank eq "NULL"} {
        utl::error FLW 954 "the tap bank $key is not placed"
    }
    set bank_box [$bank getBBox]
    set x1 [expr {[$bank_box xMin] - round($::env(CCF_BANK_CHANNEL) * $dbu)}]
    set x2 [$bank_box xMin]
    set y1 [$bank_box yMin]
    set y2 [$bank_box yMax]
    set cut 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= $y1 || [$rbox yMin] >= $y2 || [$rbox xMax] <= $x1 || [$rbox xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set spacing [$row getSpacing]
        set sites [expr {($x1 - [$rbox xMin]) / $spacing}]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set row_end [expr {$origin_x + $sites * $spacing}]
        # Take the cells beyond the new end out, and keep the right end cap
        set end_cap ""
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMin] != [$rbox yMin] || [$box xMax] <= $row_end || [$box xMin] >= [$rbox xMax]} {
                continue
            }
            if {[string match PHY_EDGE_ROW_*_Right_* [$inst getName]] && $end_cap eq ""} {
                set end_cap $inst
            } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
                      || [string match PHY_EDGE_ROW_* [$inst getName]] || [string match TAP_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            } else {
                utl::error FLW 955 "[$inst getName] stands in the channel of $key"
            }
        }
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
        if {$end_cap ne ""} {
            set status [$end_cap getPlacementStatus]
            $end_cap setPlacementStatus PLACED
            $end_cap setLocation [expr {$row_end - [[$end_cap getMaster] getWidth]}] [$rbox yMin]
            $end_cap setPlacementStatus $status
        }
        incr cut
    }
    puts [format "port_strip: %d rows cut at the west edge of the channel of %s, %.2f um" $cut $key \
        [expr {double($x1) / $dbu}]]
}
