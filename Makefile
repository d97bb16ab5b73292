# Thirlmere-CCF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Layouts
# Two layouts of the same netlist: the standard layout in the requirements'
# outline, and the compact derivative. LAYOUT selects one; each has its own
# figures (flow/layouts/LAYOUT.mk), build folder, stamps and hand-off views.
LAYOUT ?= standard
LAYOUT_FILE = flow/layouts/$(LAYOUT).mk
ifeq ($(wildcard $(LAYOUT_FILE)),)
$(error LAYOUT must name a file of flow/layouts: standard or compact)
endif
CCF_ROOT := $(CURDIR)
include $(LAYOUT_FILE)
export CCF_LAYOUT = $(LAYOUT)
export LAYOUT
BUILD ?= $(CCF_BUILD_DIR)
SYNTH_DIR = $(BUILD)/synth
ORFS_WORK = $(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/ccf/base
STAMPS = $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC = constraints/ccf_func.sdc

# Grades
# One layout serves the 1.41 GHz and the 1.6 GHz grades. It is built at the
# 1.6 GHz grade's period, the tighter of the two, and judged at both. GRADE
# selects the grade of the project scripts: 1g6 (625 ps) or 1g41 (709 ps).
# The constraints read the period from CCF_CORE_PERIOD_PS.
LAYOUT_PERIOD_PS = 625
GRADE ?= 1g6
GRADE_PERIOD_PS_1g6 = 625
GRADE_PERIOD_PS_1g41 = 709
CHECK_PERIOD_PS = $(GRADE_PERIOD_PS_$(GRADE))
ifeq ($(CHECK_PERIOD_PS),)
$(error GRADE must be 1g6 or 1g41)
endif
export CCF_CORE_PERIOD_PS = $(CHECK_PERIOD_PS)
LAYOUT_ENV = CCF_CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS)

include tools/flow.mk
include tools/layout.mk

.PHONY: all synth floorplan place cts route final check_floorplan vt_mix picture layout_picture timing FORCE
all: place

# Inputs of each stage, hashed by content
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC_FUNC)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/ccf.v flow/config.mk $(LAYOUT_FILE) $(SDC_FUNC) flow/floorplan.tcl \
    flow/scan_insert.tcl flow/spare_cells.tcl $(CCF_SPARES) flow/pins.tcl $(CCF_STREAM_PINS) flow/macros.tcl flow/port_strip.tcl \
    flow/pdn.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk $(LAYOUT_FILE) flow/scan_stitch.tcl \
    flow/port_cells.tcl flow/spare_place.tcl $(CCF_SPARES) flow/place_repair.tcl tools/layout.mk
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk $(LAYOUT_FILE) flow/cts.tcl \
    flow/cts_repair.tcl flow/scan_reorder.tcl flow/hold_margins.tcl tools/layout.mk
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk $(LAYOUT_FILE) flow/route.tcl flow/strip_fill.tcl flow/route_repair.tcl flow/hold_margins.tcl \
    flow/route_eco.tcl tools/layout.mk
FINAL_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk $(LAYOUT_FILE) flow/final_rc.tcl

# Rewrite a stage's input hash only when its content changes, so that a
# stage redoes on new content and never on a newer date alone.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Write a stage database as DEF
define save_def
	$(LAYOUT_ENV) CCF_ODB=$(RESULTS)/$(1).odb CCF_DEF=$(RESULTS)/$(1).def $(LAYOUT_CMD) flow/save_def.tcl
endef

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $(LAYOUT_PERIOD_PS))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(LAYOUT_ENV) $(SYNTH_CMD) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	scripts/vt_mix $(SYNTH_DIR)/ccf.v
	@touch $@

synth: $(STAMPS)/synth.done

# Floorplan, from the synthesized netlist
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),$(DONT_USE_CELLS) $(LAYOUT_PERIOD_PS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(LAYOUT_ENV) $(ORFS_CMD) do-yosys do-1_synth do-floorplan
	$(call save_def,2_floorplan)
	@touch $@

floorplan: $(STAMPS)/floorplan.done

# Placement, from the floorplan database
$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(DONT_USE_CELLS))

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(LAYOUT_ENV) $(ORFS_CMD) do-place
	$(call save_def,3_place)
	@touch $@

place: $(STAMPS)/place.done

# Clock tree, from the placed database
$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(DONT_USE_CELLS))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(LAYOUT_ENV) $(ORFS_CMD) do-cts
	$(call save_def,4_cts)
	@touch $@

cts: $(STAMPS)/cts.done

# Routing, from the clock tree database
$(STAMPS)/route.hash: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),$(DONT_USE_CELLS))

$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(LAYOUT_ENV) $(ORFS_CMD) do-route
	$(call save_def,5_route)
	@touch $@

route: $(STAMPS)/route.done

# Global routing alone, from the clock tree database, to judge a layout
# before detailed routing. The routing stage redoes it.
.PHONY: grt
grt: $(STAMPS)/cts.done
	$(LAYOUT_ENV) $(ORFS_CMD) do-5_1_grt

# Final reports and GDS, from the routed database
$(STAMPS)/final.hash: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(FINAL_INPUTS),$(DONT_USE_CELLS))

$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(LAYOUT_ENV) $(ORFS_CMD) do-finish do-gds
	@mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.def $(BUILD)/final/ccf.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final/ccf.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final/ccf.v
	@touch $@

final: $(STAMPS)/final.done

# Checks run on what is built, and with NO_BUILD=1 without remaking it, as a
# planted fault in a copied build needs
ifdef NO_BUILD
PLACED :=
CLOCKED :=
ROUTED :=
else
PLACED = $(STAMPS)/place.done
CLOCKED = $(STAMPS)/cts.done
ROUTED = $(STAMPS)/final.done
endif

# Checks and reports on the placed design
# The chains are read after the tree stage, which reorders them, and the
# row fill from the final layout.
check_floorplan: $(PLACED) $(CLOCKED) $(ROUTED)
	scripts/check_floorplan --def $(RESULTS)/3_place.def --scan-def $(RESULTS)/4_cts.def \
	    --final-def $(FINAL)/ccf.def --netlist $(SYNTH_DIR)/ccf.v --config flow/config.mk --layout $(LAYOUT_FILE) \
	    --platform $(PLATFORM_DIR)

vt_mix: $(ROUTED)
	scripts/vt_mix $(BUILD)/final/ccf.v

timing: $(STAMPS)/place.done
	CCF_LIBS='$(SLOW_LIBS)' CCF_ODB=$(RESULTS)/3_place.odb CCF_STAGE_SDC=$(RESULTS)/3_place.sdc \
	    FLOW_HOME=$(FLOW_HOME) $(LAYOUT_CMD) flow/report_timing.tcl | tee $(BUILD)/place_timing.rpt

picture: $(STAMPS)/place.done
	CCF_DEF=$(RESULTS)/3_place.def CCF_PNG=$(BUILD)/place.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl

# Routed picture of the documents, written from the final DEF
LAYOUT_PNG_standard = doc/images/ccf_layout.png
LAYOUT_PNG_compact = doc/images/ccf_compact_layout.png
layout_picture: $(STAMPS)/final.done
	CCF_DEF=$(BUILD)/final/ccf.def CCF_PNG=$(LAYOUT_PNG_$(LAYOUT)) CCF_RESOLUTION=0.275 FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl

# Congestion map of the layout, drawn from the tree stage's DEF
CONGESTION_DEF ?= $(RESULTS)/4_cts.def
CONGESTION_PNG ?= doc/images/ccf_$(LAYOUT)_congestion.png
.PHONY: congestion_picture
congestion_picture:
	CCF_DEF=$(CONGESTION_DEF) CCF_ROUTE_TCL=flow/route.tcl CCF_PNG=$(CONGESTION_PNG) FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(FLOW_THREADS) flow/congestion_picture.tcl

SLOW_LIBS = $(foreach vt,L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

include checks.mk

# Stream pin table from the release 1.2 abstract
.PHONY: stream_pins
stream_pins:
	@mkdir -p $(BUILD)
	git show c1d353e:views/ccf.lef > $(BUILD)/ccf_1_2.lef
	scripts/pin_table $(BUILD)/ccf_1_2.lef --pins 'in_*' 'out_*' \
	    --source "the release 1.2 abstract (views/ccf.lef at commit c1d353e)" > flow/layouts/standard_stream_pins.txt

# Stream pin table of the compact layout, fitted to its middle band from the
# standard layout's table
.PHONY: compact_stream_pins compact_spares
compact_stream_pins:
	scripts/fit_stream_pins --table flow/layouts/standard_stream_pins.txt --source flow/layouts/standard.mk \
	    --target flow/layouts/compact.mk --platform $(PLATFORM_DIR) > flow/layouts/compact_stream_pins.txt

# Spare table of the compact layout, its narrow areas from the registers of a
# trial placement in its outline (build/trials/compact_spares)
COMPACT_SPARE_GROUPS = 34
compact_spares:
	scripts/outline_trial compact_spares $$(sed -n 's/^export CCF_DIE_WIDTH = //p' flow/layouts/compact.mk) \
	    $$(sed -n 's/^export CCF_DIE_HEIGHT = //p' flow/layouts/compact.mk)
	scripts/spare_areas build/trials/compact_spares/orfs/results/asap7/ccf/base/3_place.def \
	    --cells flow/layouts/standard_spares.txt --groups $(COMPACT_SPARE_GROUPS) \
	    --source "a trial placement in the compact outline (make compact_spares)" > flow/layouts/compact_spares.txt

# Run a script of the layout tool from the project's root, as a planted fault's build step does
layout_script:
	FLOW_HOME=$(FLOW_HOME) $(LAYOUT_CMD) $(SCRIPT)
