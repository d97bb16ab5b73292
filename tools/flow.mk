# Tool commands of the flow

# Synthesis
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.4
SYNTH_CMD = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
    DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_HOME=$(FLOW_HOME) \
    $(SYNTH_EXE) tools/synth.tcl

# Place and route
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_CMD = $(LAYOUT_EXE) -exit -no_init
FLOW_THREADS ?= 8

# Timer settings of the sessions that write the timing models
MODEL_SETTINGS = tools/model_timer.tcl

# The platform's own barred cells, then every flop without a scan twin
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Functions that gatesyn's mapper used with two inputs on one net, as a smaller
# or equal-area stand-in for a function with fewer inputs (AO32x1 with A2 = A3
# for AO22, 0.117 against 0.131 um2). Every drive strength of each function
# is barred, so that the tie cannot move to another size (AO32x2 has AO22x1's
# area). The list was grown until synthesis mapped no such cell: AO32, AO332,
# OA331, AO33, OA332, AO221, AO331 and OA33 first, then AO222, AO322 and OA222,
# onto which the mapper moved the tie.
TIED_INPUT_FUNCTIONS = AO32x* AO332x* OA331x* AO33x* OA332x* AO221x* AO331x* OA33x* AO222x* AO322x* OA222x*

DONT_USE_CELLS = $(PLATFORM_DONT_USE) DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* $(TIED_INPUT_FUNCTIONS)

# The stock flow, with the netlist from synthesis
# DONT_USE_CELLS goes on the command line, since the platform overwrites it.
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(ORFS_WORK)) \
    OPENROAD_EXE=$(LAYOUT_EXE) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/ccf.v \
    NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS='$(DONT_USE_CELLS)'


# Equivalence
EQUIV_CMD = RTL_FILES='$(RTL_FILES)' SYNTH_DIR=$(SYNTH_DIR) FLOW_HOME=$(FLOW_HOME) tools/eqcheck.sh
MUTANT_EQUIV_CMD = FLOW_HOME=$(FLOW_HOME) tools/eqcheck_mutant.sh
GATE_EQUIV_CMD = FLOW_HOME=$(FLOW_HOME) tools/eqcheck_gates.sh
