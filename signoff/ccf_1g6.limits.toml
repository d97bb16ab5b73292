# Thirlmere-CCF: the specification's limits for level ccf at the 1.6 GHz grade
# The interface budgets stay in picoseconds as at 1.41 GHz, since the
# neighbours' clock-to-output and the wires between the blocks do not shrink
# with the period.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the supply

[timing]
max_delay_ns = 0.625           # longest bound on an asynchronous input

# Clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.021]

# Clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Input stream, the down-converter abuts the block
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
load_ff = 4.0

# Output stream, the beamformer sits across a channel
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
load_ff = 20.0

# AXI4-Lite on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]
load_ff = 8.0

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock driver
[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput at the 16-chain load and at saturation
[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_max_load_pct"
min = 70.0

# End-to-end latency identical for every chain and across a tap swap
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Die outline of the 1.41 GHz grade: both grades are one layout
[[goal]]
figure = "die_area_um2"
max = 30175
