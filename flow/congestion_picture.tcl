# Congestion map of a layout from the clock tree stage's DEF
# The open global router routes the DEF at the flow's layer adjustments
# (flow/route.tcl), and its congestion heat map is drawn over the macros,
# without the cells and nets.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CCF_DEF)
set_routing_layers -signal M2-M7
source $::env(CCF_ROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [$block getBBox]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -resolution 0.4 -area [list 0 0 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \
    $::env(CCF_PNG)
