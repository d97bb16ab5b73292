# Hand-off views of ccf

# Read one corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CCF_CORNER)
set out $::env(CCF_HANDOFF)
foreach lib [lsort [glob $platform/lib/NLDM/*_LVT_${corner}_*.lib* $platform/lib/NLDM/*_SLVT_${corner}_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Read the routed layout and its constraints as after the tree
read_db $::env(CCF_ODB)
set ::clock_tree_built 1
read_sdc $::env(CCF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ccf_[string tolower $corner].spef
read_spef $out/ccf_[string tolower $corner].spef

# Write the timing model of this corner
write_timing_model -library_name ccf_[string tolower $corner] $out/ccf_[string tolower $corner].lib

# Write the abstract and the netlist once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/ccf.lef
  write_verilog $out/ccf.v
}
