# Slow-corner timing of a placed stage

foreach lib $::env(CCF_LIBS) {
    read_liberty $lib
}
read_db $::env(CCF_ODB)
read_sdc $::env(CCF_STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Worst paths, one per endpoint
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1

# Worst register to register paths, apart from the port budgets
puts "register to register:"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -format end
