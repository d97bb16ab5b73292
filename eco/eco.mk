# Change in metal of release 1.4 on the routed 1.3 base

# The base's RTL, bench and scripts stay as they are. The change's RTL,
# model and bench are patches applied to a copy under the build folder, and
# its layout is a script on the base's routed database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RESULTS = $(ORFS_WORK)/results/asap7/ccf/eco
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CHANGE = eco/saturation.txt
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_FINAL = $(ECO_DIR)/final
ECO_THREADS ?= $(FLOW_THREADS)

.PHONY: eco_src eco_synth eco

# Patched copy of the sources, bench and model
ECO_SRC_INPUTS = $(ECO_PATCHES) eco/design_paths.py design.json \
    $(sort $(shell find rtl tb model tests constraints tools scripts -type f -not -name '*.pyc'))

$(STAMPS)/eco_src.hash: FORCE
	$(call hash_inputs,$(ECO_SRC_INPUTS),)

$(STAMPS)/eco_src.done: $(STAMPS)/eco_src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests constraints tools scripts design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco_src: applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	eco/design_paths.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --output $(ECO_DIR)/design.json
	@touch $@

eco_src: $(STAMPS)/eco_src.done

# Synthesis of the patched RTL, which the change's netlist must equal
$(STAMPS)/eco_synth.hash: $(STAMPS)/eco_src.done FORCE
	$(call hash_inputs,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE))

$(STAMPS)/eco_synth.done: $(STAMPS)/eco_synth.hash
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH_CMD) $(ECO_DIR)/synth $(SDC_FUNC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/synth/synth.log
	@touch $@

eco_synth: $(STAMPS)/eco_synth.done

# The change in metal: reconnect pins on the routed base, route the touched
# nets, then write the final views and the GDS as the base's last stage does
$(STAMPS)/eco_route.hash: $(STAMPS)/final.done FORCE
	$(call hash_inputs,$(RESULTS)/6_final.odb $(RESULTS)/6_1_fill.sdc eco/eco.tcl $(ECO_CHANGE) flow/config.mk flow/final_rc.tcl,)

$(STAMPS)/eco_route.done: $(STAMPS)/eco_route.hash
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	CCF_BASE_ODB=$(RESULTS)/6_final.odb CCF_CHANGE=$(ECO_CHANGE) CCF_TOUCHED=$(ECO_DIR)/touched_nets.txt \
	    CCF_ECO_DIR=$(ECO_DIR) CCF_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb CCF_THREADS=$(ECO_THREADS) \
	    $(LAYOUT_CMD) eco/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_CMD) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/ccf.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/ccf.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/ccf.v
	@touch $@

eco: $(STAMPS)/eco_route.done $(STAMPS)/eco_synth.done

# Project checks on the change, as on the base
# The simulations run in the patched copy, whose tools read its own RTL,
# bench and models. Placement, floorplan and exceptions stay the base's,
# which the frozen check holds, so their checks run on the base alone.
ECO_CHECKS = $(abspath $(ECO_DIR)/checks)
ECO_NETLIST = $(abspath $(ECO_FINAL)/ccf.v)
ECO_SIGNOFF_RUN ?= build/signoff/ccf_eco
ifdef NO_BUILD
ECO_ROUTED :=
else
ECO_ROUTED = $(STAMPS)/eco_route.done $(STAMPS)/eco_synth.done $(STAMPS)/eco_src.done
endif

.PHONY: eco_vt_mix eco_tied_inputs eco_hold_buffers eco_check_spares eco_clock_report eco_gating_report \
    eco_scan_check eco_xcheck eco_xstart eco_latency eco_axi_cycles eco_handoff eco_check_views \
    eco_paths eco_change_paths eco_project_checks eco_signoff

eco_vt_mix: $(ECO_ROUTED)
	scripts/vt_mix $(ECO_FINAL)/ccf.v

eco_tied_inputs: $(ECO_ROUTED)
	scripts/tied_inputs --platform $(PLATFORM_DIR) $(ECO_DIR)/synth/ccf.v $(ECO_FINAL)/ccf.v

eco_hold_buffers: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)
	scripts/hold_buffers --platform $(PLATFORM_DIR) --expect-some --tsv $(ECO_CHECKS)/hold_buffers.tsv \
	    $(ECO_FINAL)/ccf.v | tee $(ECO_CHECKS)/hold_buffers.txt

eco_check_spares: $(ECO_ROUTED)
	scripts/check_spares --spares flow/spares.txt --platform $(PLATFORM_DIR) --netlist $(ECO_FINAL)/ccf.v \
	    --change $(ECO_CHANGE) $(RESULTS)/3_place.def $(ECO_FINAL)/ccf.def

eco_clock_report: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)
	CCF_LAYOUT=$(ECO_RESULTS)/6_final.odb CCF_SDC=$(SDC_FUNC) CCF_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_CMD) scripts/clock_report.tcl | tee $(ECO_CHECKS)/clock_report.txt

ECO_GATING_POWER ?= $(wildcard $(ECO_SIGNOFF_RUN)/power/instances.tsv)

eco_gating_report: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)
	scripts/gating_report $(ECO_FINAL)/ccf.v --change $(ECO_CHANGE) $(if $(ECO_GATING_POWER),--power $(ECO_GATING_POWER)) \
	    | tee $(ECO_CHECKS)/gating_report.txt

eco_scan_check: $(ECO_ROUTED)
	tools/sim_scan.sh $(ECO_FINAL)/ccf.v $(ECO_CHECKS)/scan

eco_xcheck: $(ECO_ROUTED)
	$(ECO_SRC)/tools/sim_xcheck.sh rtl $(ECO_CHECKS)/xcheck

# Every run of the change's bench from an all-unknown start, its six added
# tests each on its own
ECO_XSTART_TESTS = workload saturation cadence stalls errors gains axi core_reset cfg_reset both_reset reset_axi \
    swap_reset sat_chains sat_first sat_clear sat_clear_race sat_order_error sat_reset

eco_xstart: $(ECO_ROUTED)
	XSTART_TESTS='$(ECO_XSTART_TESTS)' $(ECO_SRC)/tools/sim_xstart.sh rtl $(ECO_CHECKS)/xstart/rtl
	XSTART_TESTS='$(ECO_XSTART_TESTS)' $(ECO_SRC)/tools/sim_xstart.sh $(ECO_NETLIST) $(ECO_CHECKS)/xstart/final

eco_latency: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)/latency
	$(ECO_SRC)/tools/sim_latency.sh $(ECO_NETLIST) $(ECO_CHECKS)/latency/final | tee $(ECO_CHECKS)/latency/final.log
	$(ECO_SRC)/tools/sim_latency.sh rtl $(ECO_CHECKS)/latency/rtl | tee $(ECO_CHECKS)/latency/rtl.log
	diff $(ECO_CHECKS)/latency/rtl/latency.txt $(ECO_CHECKS)/latency/final/latency.txt
	@echo "eco_latency: PASS, the change's netlist and its RTL print the same table"

eco_axi_cycles: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)
	$(ECO_SRC)/tools/sim_axi_cycles.sh rtl $(ECO_NETLIST) $(ECO_CHECKS)/axi_cycles | tee $(ECO_CHECKS)/axi_cycles.log

# Hand-off views of the change: the abstract must equal the base's, and the
# timing models are written again
ECO_HANDOFF = $(ECO_DIR)/handoff

eco_handoff: $(ECO_ROUTED)
	$(MAKE) --no-print-directory handoff NO_BUILD=1 RESULTS=$(ECO_RESULTS) FINAL=$(ECO_FINAL) HANDOFF=$(ECO_HANDOFF)

eco_check_views: $(ECO_ROUTED)
	$(MAKE) --no-print-directory check_views NO_BUILD=1 FINAL=$(ECO_FINAL) HANDOFF=$(ECO_HANDOFF) \
	    VIEWS=$(ECO_HANDOFF) VIEWS_WORK=$(ECO_CHECKS)/views

# Worst paths of the change's sign-off run, and the hold of the paths that
# the change adds against those of the base
eco_paths:
	$(MAKE) --no-print-directory worst_paths SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) PATHS_OUT=$(ECO_CHECKS)/paths \
	    PATHS_TABLES=$(ECO_CHECKS)/worst_paths_tables.rst

eco_change_paths:
	eco/change_paths --paths $(ECO_CHECKS)/paths --change $(ECO_CHANGE) | tee $(ECO_CHECKS)/change_paths.txt

ECO_PROJECT_CHECKS = eco_vt_mix eco_tied_inputs eco_hold_buffers eco_check_spares eco_clock_report eco_gating_report \
    eco_scan_check eco_xcheck eco_xstart eco_latency eco_axi_cycles eco_check_views eco_equivalence eco_paths \
    eco_change_paths

eco_project_checks:
	scripts/project_checks $(ECO_PROJECT_CHECKS)

# Sign-off of the change, with its views built first
eco_signoff: eco
	$(MAKE) --no-print-directory eco_handoff
	$(SIGNOFF) run signoff/ccf_eco.toml -j $(SIGNOFF_JOBS)
	scripts/project_checks $(ECO_PROJECT_CHECKS)

# Equivalence of the change's netlist with its RTL
# The proof pairs registers by name, so the spare flops take their
# registers' names in a copy of the netlist first.
eco_equivalence: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)
	eco/register_names $(ECO_FINAL)/ccf.v --change $(ECO_CHANGE) --output $(ECO_CHECKS)/ccf_registers.v
	$(MAKE) --no-print-directory eco_equivalence_proof RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_DIR)/synth

# The proof of the renamed copy, with the change's RTL and synthesis
# A make of its own takes them on its command line, so that no stage of
# the base or the change reads them.
eco_equivalence_proof:
	$(EQUIV_CMD) $(ECO_CHECKS)/ccf_registers.v $(ECO_CHECKS)/equivalence

# Routed picture of the change, with the spares that it uses and its new nets
eco_picture: $(ECO_ROUTED)
	CCF_DEF=$(ECO_FINAL)/ccf.def CCF_CHANGE=$(ECO_CHANGE) CCF_PNG=doc/images/ccf_eco_layout.png CCF_RESOLUTION=0.275 \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init eco/picture.tcl

# The change's bench on its RTL, and its layout's constraints, routing,
# slack and frozen base, as CI runs them
ECO_SIGNOFF_OUT = build/signoff

.PHONY: eco_bench eco_flow_checks eco_picture eco_equivalence eco_equivalence_proof

eco_bench: $(STAMPS)/eco_src.done
	$(SIGNOFF) run signoff/ccf_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/eco_bench

eco_flow_checks: $(ECO_ROUTED)
	$(SIGNOFF) run signoff/ccf_eco.toml -j $(SIGNOFF_JOBS) \
	    --only lock,constrained,sdc,exceptions,macros,grid,routing,slack,frozen --out $(ECO_SIGNOFF_OUT)/eco_flow

# Windows of 10 um that the change's wiring touches, for the DRC draws
eco_touched_windows: $(ECO_ROUTED)
	@mkdir -p $(ECO_CHECKS)
	eco/touched_windows $(FINAL)/ccf.def $(ECO_FINAL)/ccf.def --touched $(ECO_DIR)/touched_nets.txt \
	    --output $(ECO_CHECKS)/touched_windows.txt

# DRC of the change, one draw of windows for each seed, each with its own
# folder, and the touched windows that the draws reach
ECO_DRC_SEEDS ?= 19 117 88 41 15 96 90 79 97 80 16

eco_drc_draws: eco_touched_windows
	eco/drc_draws --config signoff/ccf_eco.toml --jobs $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)/eco_drc \
	    --touched $(ECO_CHECKS)/touched_windows.txt $(ECO_DRC_SEEDS) | tee $(ECO_CHECKS)/drc_draws.txt
