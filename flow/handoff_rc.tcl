# Hand-off parasitics of ccf

# Read the final layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_L_*.lef $platform/lef/asap7sc7p5t_28_SL_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CCF_DEF)

# Give the cut layers the kit's via resistance
# The technology LEF gives vias none, so the extraction would take every via
# as a short. The figures are those of the platform's layer settings.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# Extract with the corner's model of the rules
# The kit's rules hold one model, which sign-off extracts at every corner.
set model_index [dict get {SS 0 FF 0} $::env(CCF_CORNER)]
define_process_corner -ext_model_index $model_index X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CCF_SPEF)
