# Thirlmere-CCF sign-off configuration for the change in metal of release 1.4
include = "signoff/ccf.limits.toml"
name = "ccf_eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/ccf.v"
def = "build/eco/final/ccf.def"
gds = "build/eco/final/ccf.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ccf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccf_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Power and static drop
# The requirements assume 3 mW per SRAM macro at full access. With gated
# clocks a macro draws about 1 mW at the workload by its Liberty, so the
# assumption is added to every macro instance for the drop.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Register side bench
[[extra_bench]]
top = "regs_tb"
files = ["build/eco/src/tests/regs_tb.sv"]
plusargs = ["+test=all"]

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops on core_clk"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "the slave answers only OKAY or SLVERR, and no register drives these read data bits"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word aligned and no register field lies in byte 3"

# The base it starts from
# The change reconnects pins of the base's cells and routes the touched nets
# again, on M1 to M7 and the vias between them. The cells, the filler, the
# pins, the outline and the supply layers above stay as the base has them.
[frozen]
start = "build/flow/final/ccf.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a change in metal on the routed release 1.3, which may touch M1 to M7 and V1 to V6"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Hand-off views of the change: the abstract is the base's, the timing
# models are written again
[[rebuilt]]
committed = "views/ccf.lef"
built = "build/eco/handoff/ccf.lef"

[[rebuilt]]
committed = "views/eco/ccf_ss.lib"
built = "build/eco/handoff/ccf_ss.lib"

[[rebuilt]]
committed = "views/eco/ccf_ff.lib"
built = "build/eco/handoff/ccf_ff.lib"

# Planted faults, one for each project script of the change

# Spare check: one input of a used spare on another net than the table's
[[fault]]
name = "misconnected_spare"
build = "sed -i 's/[.]B(eco_lane1_i_flag_n_far)/.B(eco_lane1_i_flag_n)/' build/eco/final/ccf.v"
command = "make eco_check_spares NO_BUILD=1"
says = "FAIL ccf.def used spares"
needs = ["build/eco/final/ccf.v", "build/eco/final/ccf.def", "build/flow/orfs/results/asap7/ccf/base/3_place.def"]

# Touched windows: the change's DEF with a wider die than the base's
[[fault]]
name = "wider_change_die"
build = "sed -i 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 240000 137430 ) ;/' build/eco/final/ccf.def"
command = "make eco_touched_windows NO_BUILD=1"
says = "the two layouts have other units or die areas"
needs = ["build/flow/final/ccf.def", "build/eco/final/ccf.def", "build/eco/touched_nets.txt"]
