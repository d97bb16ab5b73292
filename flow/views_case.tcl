# Layout of the divided clock case

# Read the kit and the case
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_L_*.lef $platform/lef/asap7sc7p5t_28_SL_*.lef]] {
  read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/*_LVT_SS_*.lib* $platform/lib/NLDM/*_SLVT_SS_*.lib*]] {
  read_liberty $lib
}
read_verilog $::env(CCF_CASE_NETLIST)
link_design divider_case
read_sdc $::env(CCF_CASE_SDC)

# Place the cells in a small core, with the pins on the block's layers
initialize_floorplan -die_area {0 0 30.24 30.24} -core_area {2.16 2.16 28.08 28.08} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.4
detailed_placement

# Route on the block's layers
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 10

write_db $::env(CCF_CASE_ODB)
write_def $::env(CCF_CASE_DEF)
