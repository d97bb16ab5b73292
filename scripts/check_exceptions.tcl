# Exceptions of the constraints on a layout

# Read the slow corner and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/*_LVT_SS_*.lib* $platform/lib/NLDM/*_SLVT_SS_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_L_*.lef $platform/lef/asap7sc7p5t_28_SL_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CCF_DEF)

# Count every exception command that the constraints give
set ::exception_commands 0
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command counted_$command
  proc $command {args} [format {
    incr ::exception_commands
    uplevel 1 [linsert $args 0 counted_%s]
  } $command]
}

# Read the constraints as the layout flow does
set ::env(CCF_SCAN_EN_FREE) 1
read_sdc $::env(CCF_SDC)
puts "check_exceptions: $::exception_commands exception commands in $::env(CCF_SDC)"
write_sdc -no_timestamp $::env(CCF_REFERENCE)
