# Divided clock case of the hand-off views

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 709 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clocks/u_cfg_gate/u_cell/GCLK]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports core_clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 8 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core ports
set core_ref [at_mean_arrival core_clk]
set_input_delay {*}$core_ref -max 320 [get_ports in_valid]
set_input_delay {*}$core_ref -min 0 [get_ports in_valid]
set_output_delay {*}$core_ref -max 320 [get_ports out_valid]
set_output_delay {*}$core_ref -min 0 [get_ports out_valid]

# Register side ports on cfg_clk
set cfg_ref [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_ref -max 780 [get_ports s_axi_wvalid]
set_input_delay {*}$cfg_ref -min 0 [get_ports s_axi_wvalid]
set_output_delay {*}$cfg_ref -max 780 [get_ports s_axi_rvalid]
set_output_delay {*}$cfg_ref -min 0 [get_ports s_axi_rvalid]

# Register side closing
# As in the block, cfg_close loads only at cfg_clk rising edges.
set_multicycle_path -setup -start 2 -from [get_cells u_clocks/cfg_close*] -to [get_clocks cfg_clk]
set_multicycle_path -hold -start 1 -from [get_cells u_clocks/cfg_close*] -to [get_clocks cfg_clk]
