# Thirlmere-CCF sign-off settings that every configuration shares
# Each layout serves the 1.41 GHz grade and the 1.6 GHz grade: the standard
# layout under signoff/ccf.toml and signoff/ccf_1g6.toml, the compact layout
# under signoff/ccf_compact.toml and signoff/ccf_compact_1g6.toml. All four
# include this file.

# Each configuration names its layout's build folder as the variable flow
# ([vars]); -D flow=FOLDER judges another.

[files]
synth = "$flow/synth/ccf.v"
def = "$flow/final/ccf.def"
gds = "$flow/final/ccf.gds"

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Register side bench
[[extra_bench]]
top = "regs_tb"
files = ["tests/regs_tb.sv"]
plusargs = ["+test=all"]

# Order errors at the swap, at owed reads and at a returning tap read
[[extra_bench]]
top = "order_tb"
files = ["tests/order_tb.sv"]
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
