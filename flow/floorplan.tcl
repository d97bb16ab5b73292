# Die outline for ccf

# The die is 1.6 times as wide as it is tall, and the synthesized cells and
# the macros fill 62% of the core at the first floorplan.
set utilization 0.62
set aspect 1.6
set margin 2.16
set row_height 0.27
set site_width 0.054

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
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Solve (W - 2m)(H - 2m) = core area with W = 1.6 H for the die height
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap the core to whole rows and sites
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(($core_target / $core_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the outline
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: utilization %.2f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Warn where the macro rows no longer fit across the core
set row_floor 185.0
if {$core_width < $row_floor} {
    puts "Warning: core width $core_width um is below the $row_floor um that a macro row needs"
}
