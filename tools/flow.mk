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

# The platform's own barred cells, then every flop without a scan twin
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
DONT_USE_CELLS = $(PLATFORM_DONT_USE) DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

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
