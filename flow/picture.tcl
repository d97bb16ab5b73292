# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CCF_DEF)

# Frame the die and its pins
# The GUI, which draws offscreen here, needs the area given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [$block getBBox]
set margin [expr {0.03 * ([$box xMax] - [$box xMin])}]
set area [list [expr {([$box xMin] - $margin) / $dbu}] [expr {([$box yMin] - $margin) / $dbu}] \
    [expr {([$box xMax] + $margin) / $dbu}] [expr {([$box yMax] + $margin) / $dbu}]]

# Highlight the spare cell groups in yellow
set spares [select -type Inst -name spare_* -highlight 1]
puts "picture: $spares spare cells highlighted"

# Draw cells, macros and pins without the power grid
set resolution 0.1
if {[info exists ::env(CCF_RESOLUTION)]} {
    set resolution $::env(CCF_RESOLUTION)
}
save_image -resolution $resolution -area $area -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(CCF_PNG)
