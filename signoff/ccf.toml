# Thirlmere-CCF sign-off configuration for level ccf, 1.41 GHz grade
include = ["signoff/ccf.limits.toml", "signoff/ccf_common.toml"]
design = "design.json"
patience = 3

# The standard layout's build folder
[vars]
flow = "build/flow"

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

# Planted faults, one for each project script that stands for a target

# Clock report: every clock buffer swapped for the smallest one
[[fault]]
name = "weak_clock_tree"
build = "make layout_script SCRIPT=tests/cases/faults/weak_clock_tree.tcl"
command = "make clock_report NO_BUILD=1"
says = "clock_report: core_clk insertion"
needs = ["build/flow/orfs/results/asap7/ccf/base/6_final.odb", "build/flow/orfs/results/asap7/ccf/base/6_final.spef"]

# Vt mix: every LVT cell of the final netlist made SLVT
[[fault]]
name = "slvt_netlist"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/final/ccf.v"
command = "make vt_mix NO_BUILD=1"
says = "vt_mix: FAIL, SLVT holds"
needs = ["build/flow/final/ccf.v"]

# Floorplan check: a die wider than the fixed outline
# The faults of the layout's checks take their places from the layout's
# figures (CCF_FAULT_* in flow/layouts/standard.mk).
[[fault]]
name = "wide_die"
build = "tests/cases/faults/plant standard wide_die"
command = "make check_floorplan NO_BUILD=1"
says = "check_floorplan: FAIL outline"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Floorplan check: one AXI4-Lite pin moved to x 150 um, far east of core_clk
[[fault]]
name = "far_axi_pin"
build = "tests/cases/faults/plant standard far_axi_pin"
command = "make check_floorplan NO_BUILD=1"
says = "check_floorplan: FAIL AXI4-Lite group"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Floorplan check: in_data[0] moved down the west edge beside IB4
[[fault]]
name = "side_pin_beside_macro"
build = "tests/cases/faults/plant standard side_pin_beside_macro"
command = "make check_floorplan NO_BUILD=1"
says = "check_floorplan: FAIL side pins clear of macros"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Floorplan check: the buffer of s_axi_wvalid moved into the middle band
[[fault]]
name = "distant_port_cell"
build = "tests/cases/faults/plant standard distant_port_cell"
command = "make check_floorplan NO_BUILD=1"
says = "check_floorplan: FAIL port cells"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Floorplan check: the first reset synchronizer flop moved into the strip
[[fault]]
name = "flop_in_strip"
build = "tests/cases/faults/plant standard flop_in_strip"
command = "make check_floorplan NO_BUILD=1"
says = "check_floorplan: FAIL strip contents"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Floorplan check: the scan_out gate of chain 5 moved into the middle band
[[fault]]
name = "distant_scan_out_gate"
build = "tests/cases/faults/plant standard distant_scan_out_gate"
command = "make check_floorplan NO_BUILD=1"
says = "over: ['scan_out[5]']"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Floorplan check: a flop on a chain after the tree, renamed as a spare
[[fault]]
name = "spare_flop_on_chain"
build = "tests/cases/faults/plant standard spare_flop_on_chain"
command = "make check_floorplan NO_BUILD=1"
says = "spare flops on the chain"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/orfs/results/asap7/ccf/base/4_cts.def", "build/flow/synth/ccf.v", "build/flow/final/ccf.def"]

# Scan shift check: the first scan input of the netlist tied low
[[fault]]
name = "broken_scan_chain"
build = "sed -i '0,/[.]SI([a-z_0-9]*)/s//.SI(1\\x27b0)/' build/flow/final/ccf.v"
command = "make scan_check NO_BUILD=1"
says = "sim_scan: FAIL: the simulation ended with status 1, broken chains: 1"
needs = ["build/flow/final/ccf.v"]

# Four-state reset check: the output buffer pop pointer left out of reset
[[fault]]
patch = "tests/cases/faults/pop_pointer_no_reset.patch"
command = "make xcheck"
says = "control outputs unknown after reset"

# Gating report: the input write gate drives nothing
[[fault]]
name = "open_gated_clock"
build = "sed -i '/u_input[/]u_write_gate[/]u_cell/,/;/ s/[.]GCLK([^)]*)/.GCLK(write_clk_open)/' build/flow/final/ccf.v"
command = "make gating_report NO_BUILD=1 GATING_POWER="
says = "gating_report: FAIL clock gate u_input/u_write_gate/u_cell drives nothing from GCLK"
needs = ["build/flow/final/ccf.v"]

# Chain latency: one chain a cycle later after the swap
[[fault]]
patch = "tests/cases/faults/late_chain_after_swap.patch"
command = "make latency NO_BUILD=1"
says = "chain 5 latency differs across the swap"
needs = ["build/flow/final/ccf.v"]

# All-unknown start: cfg_close never loads its request, so the AXI ports stay open in a reset
[[fault]]
name = "open_axi_port"
build = "sed -i '/u_clocks[/]cfg_close[$]_DFFE_PP_ /,/;/ s/[.]D([^)]*)/.D(1\\x27b0)/' build/flow/final/ccf.v"
command = "XSTART_TESTS=axi make xstart NO_BUILD=1"
says = "sim_xstart: FAIL: 0 of 1 runs passed"
needs = ["build/flow/final/ccf.v"]

# Mutant 90 proof: a mutant that is not equivalent in its place
[[fault]]
name = "unequal_mutant"
build = "cp tests/cases/mutants/slot_beat_take_stuck1.patch tests/cases/mutants/hold_index_load_stuck1.patch"
command = "make hold_index_proof"
says = "prove_hold_index: FAIL"

# Divided clock case: the model session without cfg_clk on the cfg_close clock pin
[[fault]]
name = "single_launch_clock"
build = "sed -i 's| u_clocks/cfg_close[*]/CLK||' flow/handoff.tcl"
command = "make views_case"
says = "views_case: FAIL, the hand-off's model differs from the case's layout"

# AXI response cycles: cfg_clk from the divider flop in the RTL, as in 1.0
[[fault]]
name = "divider_cfg_clock"
patch = "tests/cases/faults/divider_cfg_clock.patch"
command = "make axi_cycles NO_BUILD=1"
says = "sim_axi_cycles: FAIL"
needs = ["build/flow/final/ccf.v"]

# Equivalence with the frozen RTL: a gate enable without its group's reset
[[fault]]
name = "stage_gate_no_reset"
patch = "tests/cases/faults/stage_gate_no_reset.patch"
command = "make gate_equivalence"
says = "gate_equivalence: FAIL: no proof"

# Tied inputs: the first AO22x1 of the synthesized netlist with A2 on A1's net
[[fault]]
name = "tied_ao22"
build = "perl -0pi -e 's/(AO22x1_ASAP7_75t_L \\S+ \\(\\s*[.]Y\\([^)]*\\),\\s*[.]A1\\(([^)]*)\\),\\s*[.]A2\\()[^)]*/$1$2/' build/flow/synth/ccf.v"
command = "make tied_inputs NO_BUILD=1"
says = "tied_inputs: FAIL cells with two inputs on one net"
needs = ["build/flow/synth/ccf.v", "build/flow/final/ccf.v"]

# Spare cells: one cell taken out of the final layout
[[fault]]
name = "missing_spare"
build = "tests/cases/faults/plant standard missing_spare"
command = "make check_spares NO_BUILD=1"
says = "check_spares: FAIL ccf.def groups complete"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/final/ccf.def", "build/flow/final/ccf.v"]

# Spare cells: the group of the round stage's south cluster moved 27 um north
[[fault]]
name = "moved_spare_group"
build = "tests/cases/faults/plant standard moved_spare_group"
command = "make check_spares NO_BUILD=1"
says = "check_spares: FAIL 3_place.def distance round"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/final/ccf.def", "build/flow/final/ccf.v"]

# Spare cells: an area of the grid over IB0, where no row stands
[[fault]]
name = "empty_spare_area"
build = "tests/cases/faults/plant standard empty_spare_area"
command = "make check_spares NO_BUILD=1"
says = "areas hold rows: round (5 100 15 130) holds none"
needs = ["build/flow/orfs/results/asap7/ccf/base/3_place.def", "build/flow/final/ccf.def", "build/flow/final/ccf.v"]

# Exceptions through the flow: the cfg_close setup multicycle cut from the tree stage's constraints
[[fault]]
name = "dropped_multicycle"
build = "sed -i '/^set_multicycle_path -setup/,+2d' build/flow/orfs/results/asap7/ccf/base/4_cts.sdc"
command = "make check_exceptions NO_BUILD=1"
says = "check_exceptions: FAIL 4_cts.sdc leaves out set_multicycle_path -setup -start"
needs = ["build/flow/final/ccf.def", "build/flow/orfs/results/asap7/ccf/base/2_floorplan.sdc", "build/flow/orfs/results/asap7/ccf/base/3_place.sdc", "build/flow/orfs/results/asap7/ccf/base/4_cts.sdc", "build/flow/orfs/results/asap7/ccf/base/5_route.sdc", "build/flow/orfs/results/asap7/ccf/base/6_final.sdc"]

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/ccf.lef"
built = "build/flow/handoff/ccf.lef"

[[rebuilt]]
committed = "views/ccf_ss.lib"
built = "build/flow/handoff/1g41/ccf_ss.lib"

[[rebuilt]]
committed = "views/ccf_ff.lib"
built = "build/flow/handoff/1g41/ccf_ff.lib"
