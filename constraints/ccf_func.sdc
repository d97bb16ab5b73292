# Thirlmere-CCF functional mode

source /opt/signoff/sdc.tcl

# Period
# One set of constraints serves both grades: the mode's variable
# CCF_CORE_PERIOD_PS gives the core_clk period, 709 ps at 1.41 GHz and 625 ps
# at 1.6 GHz. Sign-off sets it from the configuration's mode, and the make
# files set it for the flow and the project scripts.
if {![info exists ::env(CCF_CORE_PERIOD_PS)]} {
    error "ccf_func.sdc: CCF_CORE_PERIOD_PS is not set"
}
set core_period $::env(CCF_CORE_PERIOD_PS)

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk gated open in every second cycle, so it rises on the
# core_clk edges that the divider marks and falls half a core period later.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clocks/u_cfg_gate/u_cell/GCLK]

# Add the 60 ps skew budget to setup until the tree is built
set skew_budget 0
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set skew_budget 60
}
set_clock_uncertainty -setup [expr {21 + $skew_budget}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode low leaves the cfg_clk gate to its enable, and scan_en low keeps
# every flop on its functional input. Both are held so for sign-off. The
# layout flow sets CCF_SCAN_EN_FREE, so that the shift paths between scan
# flops also get hold repair, and the test pins' own nets get slew repair,
# which a net held by case analysis does not.
if {![info exists ::env(CCF_SCAN_EN_FREE)] || !$::env(CCF_SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # No mode times test_mode and scan_en: sign-off holds both at 0 here and
    # at 1 in the shift mode. Their own paths are cut so that the layout flow
    # times only the shift paths that it repairs, and the block leaves the
    # settling time of scan_en to the chip's test controller.
    set_false_path -from [get_ports {test_mode scan_en}]

    # scan_out is gated low by scan_en outside scan shift and is timed in
    # the shift mode, so the layout flow leaves the paths to it untimed.
    set_false_path -to [get_ports scan_out*]
}

# Drivers and loads
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports core_clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 5 [all_outputs]
set_load 4 [get_ports in_ready]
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

# Input stream
set core_ref [at_mean_arrival core_clk]
set stream_in [get_ports {in_valid in_data[*] in_chain[*] in_gain[*] in_slot_start}]
set_input_delay {*}$core_ref -max 320 $stream_in
set_input_delay {*}$core_ref -min 0 $stream_in
set_output_delay {*}$core_ref -max 320 [get_ports in_ready]
set_output_delay {*}$core_ref -min 0 [get_ports in_ready]

# Output stream
set_input_delay {*}$core_ref -max 355 [get_ports out_ready]
set_input_delay {*}$core_ref -min 0 [get_ports out_ready]
set stream_out [get_ports {out_valid out_data[*] out_chain[*] out_slot_start}]
set_output_delay {*}$core_ref -max 355 $stream_out
set_output_delay {*}$core_ref -min 0 $stream_out

# AXI4-Lite on cfg_clk
set cfg_ref [at_mean_arrival cfg_clk]
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_ref -max 780 $axi_in
set_input_delay {*}$cfg_ref -min 0 $axi_in
set_output_delay {*}$cfg_ref -max 780 $axi_out
set_output_delay {*}$cfg_ref -min 0 $axi_out

# In shift mode test_mode opens the cfg_clk gate at every core_clk edge, and
# the shift constraints time the AXI4-Lite inputs from the mean core_clk
# arrival, which comes before the register side's clock: their hold there is
# tighter than here. The layout flow reads this file alone, so it adds that
# minimum delay, and hold repair serves both modes. It sets no maximum, so
# setup keeps the functional budget.
if {[info exists ::env(CCF_SCAN_EN_FREE)] && $::env(CCF_SCAN_EN_FREE)} {
    set_input_delay {*}$core_ref -min 0 -add_delay $axi_in
}

# Test and phase ports
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_ref -max 355 $test_in
set_input_delay {*}$core_ref -min 0 $test_in
set test_out [get_ports {cfg_phase scan_out[*]}]
set_output_delay {*}$core_ref -max 355 $test_out
set_output_delay {*}$core_ref -min 0 $test_out

# Register side closing
# cfg_close loads only at the core_clk edges that are also cfg_clk rising
# edges, and it gates the AXI ready and valid outputs. Its paths into cfg_clk
# therefore start one core_clk period before the default launch edge.
set_multicycle_path -setup -start 2 -from [get_cells u_clocks/cfg_close*] -to [get_clocks cfg_clk]
set_multicycle_path -hold -start 1 -from [get_cells u_clocks/cfg_close*] -to [get_clocks cfg_clk]

# Resets
# The resets take an input delay of 0 only so that every input has one.
# core_rst_n and cfg_rst_n are asynchronous and enter two-flop synchronizers,
# so their wires are bounded to one core_clk period and hold is not checked.
set resets [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_ref 0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
