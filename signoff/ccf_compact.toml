# Thirlmere-CCF sign-off configuration for level ccf, compact layout, 1.41 GHz grade
# The compact layout is a second layout of the same netlist in a smaller
# outline. It is judged under the requirements' limits, as the standard
# layout is under signoff/ccf.toml.
include = ["signoff/ccf.limits.toml", "signoff/ccf_common.toml"]
design = "design.json"
patience = 3

# The compact layout's build folder
[vars]
flow = "build/compact"

# Modes
# The constraints read the core_clk period from CCF_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/ccf_func.sdc"]
vars = { CCF_CORE_PERIOD_PS = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/ccf_shift.sdc"]
vars = { CCF_CORE_PERIOD_PS = "709" }

# Power and static drop
# The requirements assume 3 mW per SRAM macro at full access. With gated
# clocks a macro draws about 1 mW at the workload by its Liberty, so the
# assumption is added to every macro instance for the drop.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Planted faults of the checks that read the layout
# Each takes its place from the compact layout's figures (CCF_FAULT_* in
# flow/layouts/compact.mk). The faults of checks that read the RTL, the
# constraints or the model session stand in signoff/ccf.toml.

# Clock report: every clock buffer swapped for the smallest one
[[fault]]
name = "weak_clock_tree"
build = "make layout_script LAYOUT=compact SCRIPT=tests/cases/faults/weak_clock_tree.tcl"
command = "make clock_report NO_BUILD=1 LAYOUT=compact"
says = "clock_report: core_clk insertion"
needs = ["build/compact/orfs/results/asap7/ccf/base/6_final.odb", "build/compact/orfs/results/asap7/ccf/base/6_final.spef"]

# Floorplan check: a die wider than the fixed outline
[[fault]]
name = "wide_die"
build = "tests/cases/faults/plant compact wide_die"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "check_floorplan: FAIL outline"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Floorplan check: one AXI4-Lite pin moved to x 150 um, far east of core_clk
[[fault]]
name = "far_axi_pin"
build = "tests/cases/faults/plant compact far_axi_pin"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "check_floorplan: FAIL AXI4-Lite group"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Floorplan check: in_data[0] moved down the west edge beside IB4
[[fault]]
name = "side_pin_beside_macro"
build = "tests/cases/faults/plant compact side_pin_beside_macro"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "check_floorplan: FAIL side pins clear of macros"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Floorplan check: the buffer of s_axi_wvalid moved into the middle band
[[fault]]
name = "distant_port_cell"
build = "tests/cases/faults/plant compact distant_port_cell"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "check_floorplan: FAIL port cells"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Floorplan check: the first reset synchronizer flop moved into the strip
[[fault]]
name = "flop_in_strip"
build = "tests/cases/faults/plant compact flop_in_strip"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "check_floorplan: FAIL strip contents"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Floorplan check: the scan_out gate of chain 5 moved into the middle band
[[fault]]
name = "distant_scan_out_gate"
build = "tests/cases/faults/plant compact distant_scan_out_gate"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "over: ['scan_out[5]']"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Floorplan check: a flop on a chain after the tree, renamed as a spare
[[fault]]
name = "spare_flop_on_chain"
build = "tests/cases/faults/plant compact spare_flop_on_chain"
command = "make check_floorplan NO_BUILD=1 LAYOUT=compact"
says = "spare flops on the chain"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/orfs/results/asap7/ccf/base/4_cts.def", "build/compact/synth/ccf.v", "build/compact/final/ccf.def"]

# Scan shift check: the first scan input of the netlist tied low
[[fault]]
name = "broken_scan_chain"
build = "sed -i '0,/[.]SI([a-z_0-9]*)/s//.SI(1\\x27b0)/' build/compact/final/ccf.v"
command = "make scan_check NO_BUILD=1 LAYOUT=compact"
says = "sim_scan: FAIL: the simulation ended with status 1, broken chains: 1"
needs = ["build/compact/final/ccf.v"]

# Gating report: the input write gate drives nothing
[[fault]]
name = "open_gated_clock"
build = "sed -i '/u_input[/]u_write_gate[/]u_cell/,/;/ s/[.]GCLK([^)]*)/.GCLK(write_clk_open)/' build/compact/final/ccf.v"
command = "make gating_report NO_BUILD=1 LAYOUT=compact GATING_POWER="
says = "gating_report: FAIL clock gate u_input/u_write_gate/u_cell drives nothing from GCLK"
needs = ["build/compact/final/ccf.v"]

# Spare cells: one cell taken out of the final layout
[[fault]]
name = "missing_spare"
build = "tests/cases/faults/plant compact missing_spare"
command = "make check_spares NO_BUILD=1 LAYOUT=compact"
says = "check_spares: FAIL ccf.def groups complete"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/final/ccf.def", "build/compact/final/ccf.v"]

# Spare cells: group 01, beside the output stage, moved 27 um north
[[fault]]
name = "moved_spare_group"
build = "tests/cases/faults/plant compact moved_spare_group"
command = "make check_spares NO_BUILD=1 LAYOUT=compact"
says = "check_spares: FAIL 3_place.def distance output"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/final/ccf.def", "build/compact/final/ccf.v"]

# Spare cells: an area of the grid over IB0, where no row stands
[[fault]]
name = "empty_spare_area"
build = "tests/cases/faults/plant compact empty_spare_area"
command = "make check_spares NO_BUILD=1 LAYOUT=compact"
says = "areas hold rows: round (5 95 15 125) holds none"
needs = ["build/compact/orfs/results/asap7/ccf/base/3_place.def", "build/compact/final/ccf.def", "build/compact/final/ccf.v"]

# Hand-off views, committed and rebuilt by make handoff LAYOUT=compact
[[rebuilt]]
committed = "views/compact/ccf.lef"
built = "build/compact/handoff/ccf.lef"

[[rebuilt]]
committed = "views/compact/ccf_ss.lib"
built = "build/compact/handoff/1g41/ccf_ss.lib"

[[rebuilt]]
committed = "views/compact/ccf_ff.lib"
built = "build/compact/handoff/1g41/ccf_ff.lib"
