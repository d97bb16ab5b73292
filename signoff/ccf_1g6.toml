# Thirlmere-CCF sign-off configuration for level ccf, 1.6 GHz grade
# It judges the same build as signoff/ccf.toml, at the grade's period.
include = ["signoff/ccf_1g6.limits.toml", "signoff/ccf_common.toml"]
design = "designs/ccf_1g6.json"
patience = 3

# The standard layout's build folder
[vars]
flow = "build/flow"

# Modes
# The constraints read the core_clk period from CCF_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/ccf_func.sdc"]
vars = { CCF_CORE_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/ccf_shift.sdc"]
vars = { CCF_CORE_PERIOD_PS = "625" }

# Power and static drop
# The requirements assume 3 mW per SRAM macro at full access at 1.41 GHz,
# which scales with the clock to 3.4 mW at 1.6 GHz. With gated clocks a macro
# draws about 1 mW at the workload by its Liberty, so the assumption is added
# to every macro instance for the drop.
[power]
macro_mw.fakeram_256x64 = 3.4
macro_mw.fakeram7_64x256 = 3.4

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/ccf.lef"
built = "build/flow/handoff/ccf.lef"

[[rebuilt]]
committed = "views/ccf_1g6_ss.lib"
built = "build/flow/handoff/1g6/ccf_ss.lib"

[[rebuilt]]
committed = "views/ccf_1g6_ff.lib"
built = "build/flow/handoff/1g6/ccf_ff.lib"
