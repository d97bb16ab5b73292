# Layout settings for ccf

CCF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Layout
# The layout's figures: outline, macros, strip, pins, spares and grid
ifndef CCF_LAYOUT
$(error CCF_LAYOUT names no layout of flow/layouts)
endif
include $(CCF_ROOT)/flow/layouts/$(CCF_LAYOUT).mk

# The placement stage clears the floorplan's variables, so the spare grid
# reads the row halo under a name of its own
export CCF_ROWS_HALO_X = $(MACRO_ROWS_HALO_X)

# Design
export PLATFORM = asap7
export DESIGN_NAME = ccf
export DESIGN_NICKNAME = ccf
export SDC_FILE = $(CCF_ROOT)/constraints/ccf_func.sdc

# The tree step sources the constraints again, when SDC_FILE is gone
export CCF_SDC = $(SDC_FILE)

# scan_en stays free in the layout, so that shift paths get hold repair
export CCF_SCAN_EN_FREE = 1

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Floorplan
export PRE_FLOORPLAN_TCL = $(CCF_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CCF_ROOT)/flow/scan_insert.tcl
export IO_CONSTRAINTS = $(CCF_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(CCF_ROOT)/flow/macros.tcl

# The strip's hard blockage comes after the tap cells, because row cutting
# removes the rows under a hard blockage.
export POST_TAPCELL_TCL = $(CCF_ROOT)/flow/port_strip.tcl
export PDN_TCL = $(CCF_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CCF_ROOT)/flow/scan_stitch.tcl

# The port cells are fixed at their pins before the timing-driven global
# placement. This is the first hook after the stream pins are placed, and it
# runs before the flow buffers the ports, which then skips these.
export PRE_GLOBAL_PLACE_TCL = $(CCF_ROOT)/flow/port_cells.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(CCF_ROOT)/flow/place_repair.tcl

# Clock tree
# The tree hook builds the trunk and the gated branches and leaves the tree
# below the trunk to the step. Timing repair waits for the post-tree hook,
# which reads the constraints again first.
export PRE_CTS_TCL = $(CCF_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(CCF_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Setup target and reserve of the repairs, in ps
# Setup is repaired to the 1.6 GHz grade's target of +15 ps. The hold repairs
# and the power recovery keep the reserve in hand: the target plus the gap
# measured between the layout tool's setup after global routing and
# sign-off's on the same layout, where the layout tool read up to 15.8 ps
# more than sign-off (run record "Release 2.0", section Setup reserve).
export CCF_SETUP_TARGET_PS ?= 15
export CCF_SETUP_RESERVE_PS ?= 31

# Hold margins of the kinds of endpoints after global routing, in ps, and
# the setup reserve of the routed repair, which a layout may set from its own
# gaps (flow/route_repair.tcl, flow/route_eco.tcl)
export CCF_GRT_HOLD_MARGINS ?= scan 15 sram 28 inputs 20
export CCF_ECO_SETUP_RESERVE_PS ?= $(CCF_SETUP_RESERVE_PS)

# Setup target of the routed repair, in ps
# The grade's +15 ps plus the 7.5 ps by which sign-off read setup better than
# the extracted wires of the routed database at most (SRAM inputs of the
# standard layout, make hold_gap)
export CCF_ECO_SETUP_TARGET_PS ?= 23

# Timing repair after global routing
# The global routing hook repairs setup and hold in two passes, so that the
# hold pass keeps setup slack in hand, which the step's single pass cannot.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CCF_ROOT)/flow/route_repair.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(CCF_ROOT)/flow/route.tcl

# The last hold misses are padded on the routed database, and their nets
# routed again, ahead of the filler
export POST_DETAIL_ROUTE_TCL = $(CCF_ROOT)/flow/route_eco.tcl

# Filling
# The strip's blockages come off before the filler cells, which must close
# its rows.
export PRE_FILLCELL_TCL = $(CCF_ROOT)/flow/strip_fill.tcl
export OR_SEED = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(CCF_ROOT)/flow/final_rc.tcl
