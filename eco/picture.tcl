# Layout picture of the change in metal

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CCF_DEF)

# Frame the die and its pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [$block getBBox]
set margin [expr {0.03 * ([$box xMax] - [$box xMin])}]
set area [list [expr {([$box xMin] - $margin) / $dbu}] [expr {([$box yMin] - $margin) / $dbu}] \
    [expr {([$box xMax] + $margin) / $dbu}] [expr {([$box yMax] + $margin) / $dbu}]]

# Read the spares that the change uses
set used [dict create]
set table [open $::env(CCF_CHANGE)]
foreach line [split [read $table] "\n"] {
    set first [lindex $line 0]
    if {[string match spare_* $first]} {
        dict set used [string range $first 0 [expr {[string last / $first] - 1}]] 1
    }
}
close $table

# Highlight the free spares in one colour, and the used ones and the new nets in another
set free [select -type Inst -name spare_* -highlight 1]
foreach name [dict keys $used] {
    select -type Inst -name $name -highlight 0
}
set nets [select -type Net -name eco_* -highlight 0]
puts "picture: $free spare cells, [dict size $used] of them used, $nets new nets highlighted"

# Draw cells, macros, pins and the new nets, without the other wires
# With every signal wire drawn, the new nets are lost among them.
set resolution [expr {[info exists ::env(CCF_RESOLUTION)] ? $::env(CCF_RESOLUTION) : 0.1}]
save_image -resolution $resolution -area $area -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(CCF_PNG)
