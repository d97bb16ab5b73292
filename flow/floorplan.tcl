# Die outline for ccf

# The layout's figures fix the outline (flow/layouts). A later netlist keeps
# the outline and the pins, and only its utilization moves.
set die_width $::env(CCF_DIE_WIDTH)
set die_height $::env(CCF_DIE_HEIGHT)
set margin $::env(CCF_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Sum the synthesized area, macros included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Report the utilization of this netlist in the fixed core
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: utilization %.2f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
