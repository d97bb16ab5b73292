# Thirlmere-CCF sign-off configuration for level ccf
include = "signoff/ccf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ccf.v"
def = "build/flow/final/ccf.def"
gds = "build/flow/final/ccf.gds"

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
