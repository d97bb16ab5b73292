# Thirlmere-CCF scan shift mode

source /opt/signoff/sdc.tcl

# Functional period
# The mode's variable CCF_CORE_PERIOD_PS gives the functional core_clk period
# of the grade, 709 ps at 1.41 GHz and 625 ps at 1.6 GHz, which bounds the
# reset wires below.
if {![info exists ::env(CCF_CORE_PERIOD_PS)]} {
    error "ccf_shift.sdc: CCF_CORE_PERIOD_PS is not set"
}
set core_period $::env(CCF_CORE_PERIOD_PS)

# Clock
# test_mode opens the cfg_clk gate, so one clock reaches every scan flop.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode high opens the cfg_clk gate in every cycle.
set_case_analysis 1 [get_ports test_mode]

# scan_en high selects the scan input of every scan flop for the shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports core_clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 5 [all_outputs]
set_load 20 [get_ports out_*]
set_load 8 [get_ports -filter "direction == output" s_axi_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram models have a typical view only, so they carry 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Every port
set core_ref [at_mean_arrival core_clk]
set timed_inputs [lsearch -inline -all -not -exact $data_inputs [get_ports core_rst_n]]
set timed_inputs [lsearch -inline -all -not -exact $timed_inputs [get_ports cfg_rst_n]]
set_input_delay {*}$core_ref -max 3000 $timed_inputs
set_input_delay {*}$core_ref -min 0 $timed_inputs
set_output_delay {*}$core_ref -max 3000 [all_outputs]
set_output_delay {*}$core_ref -min 0 [all_outputs]

# Resets
# The resets take an input delay of 0 only so that every input has one.
# core_rst_n and cfg_rst_n are asynchronous and enter two-flop synchronizers,
# so their wires are bounded to one functional period and hold is not checked.
set resets [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_ref 0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
