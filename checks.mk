# Checks, sign-off and hand-off of ccf

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff
CHECK_OUT = $(BUILD)/checks
FINAL = $(BUILD)/final

.PHONY: bench mutants coverage early early_synth flow_checks clock_report scan_check xcheck \
    equivalence project_checks signoff ci handoff model_tests worst_paths

# Testbench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

# Reference model
model_tests:
	python3 -m pytest -q tests/test_model.py

# Constraints and taps before routing
early_synth: $(STAMPS)/synth.done
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) --early $(SYNTH_DIR)/ccf.v --out $(SIGNOFF_OUT)/early_synth

early: $(STAMPS)/place.done
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Routed design: constraints, macros, supplies, routing and slack
# signoff/pending lists what may still be open, so an unlisted miss fails.
flow_checks: $(STAMPS)/final.done
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) \
	    --only lock,constrained,sdc,exceptions,macros,grid,routing,slack --out $(SIGNOFF_OUT)/flow

# Project scripts for the targets that sign-off does not measure
clock_report: $(ROUTED)
	@mkdir -p $(CHECK_OUT)
	CCF_LAYOUT=$(RESULTS)/6_final.odb CCF_SDC=$(SDC_FUNC) CCF_SPEF=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_CMD) scripts/clock_report.tcl | tee $(CHECK_OUT)/clock_report.txt

# Clock gating per unit, with the power of the last sign-off run where one exists
# The power rows must match the netlist instance for instance, so point
# GATING_POWER at the run of this layout when both sign-off folders exist.
GATING_POWER ?= $(lastword $(wildcard $(SIGNOFF_OUT)/final/power/instances.tsv $(SIGNOFF_OUT)/ccf/power/instances.tsv))

.PHONY: gating_report
gating_report: $(ROUTED)
	@mkdir -p $(CHECK_OUT)
	scripts/gating_report $(FINAL)/ccf.v $(if $(GATING_POWER),--power $(GATING_POWER)) \
	    | tee $(CHECK_OUT)/gating_report.txt

scan_check: $(ROUTED)
	tools/sim_scan.sh $(FINAL)/ccf.v $(CHECK_OUT)/scan

xcheck:
	tools/sim_xcheck.sh rtl $(CHECK_OUT)/xcheck

# Latency of every chain around the workload's tap swap, on the routed netlist
# and on the RTL, which must print the same table
.PHONY: latency
latency: $(ROUTED)
	@mkdir -p $(CHECK_OUT)/latency
	tools/sim_latency.sh $(FINAL)/ccf.v $(CHECK_OUT)/latency/final | tee $(CHECK_OUT)/latency/final.log
	tools/sim_latency.sh rtl $(CHECK_OUT)/latency/rtl | tee $(CHECK_OUT)/latency/rtl.log
	diff $(CHECK_OUT)/latency/rtl/latency.txt $(CHECK_OUT)/latency/final/latency.txt
	@echo "latency: PASS, the routed netlist and the RTL print the same table"

equivalence: $(STAMPS)/final.done
	$(EQUIV_CMD) $(FINAL)/ccf.v

project_checks:
	scripts/project_checks vt_mix check_floorplan clock_report gating_report scan_check xcheck

# Continuous integration: the bench, the flow through routing and its checks
ci:
	$(MAKE) model_tests
	$(MAKE) mutants
	$(MAKE) coverage
	$(MAKE) early_synth
	$(MAKE) final
	$(MAKE) early
	$(MAKE) flow_checks
	$(MAKE) equivalence
	scripts/project_checks vt_mix check_floorplan clock_report gating_report scan_check xcheck

# Full sign-off from a clean build
signoff: final
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS)
	$(MAKE) equivalence
	scripts/project_checks vt_mix check_floorplan clock_report scan_check xcheck

# Worst paths and endpoint margins of a sign-off run, one mode and corner in
# each timer session
# The open timer runs these reports. The layout tool takes the reference pin
# of the port budgets at the opposite corner of its arrival, so its port
# slacks differed from sign-off by up to 35 ps on the same layout.
SIGNOFF_RUN ?= build/signoff/release
PATHS_OUT ?= $(CHECK_OUT)/paths
PATHS_COUNT ?= 10
PATHS_TABLES ?= runs/r10_worst_paths_tables.rst
PATHS_TIMER ?= openroad -no_splash -no_init -exit

worst_paths:
	@mkdir -p $(PATHS_OUT)
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    echo "worst_paths: $$mode at $$corner"; \
	    CCF_MODE=$$mode CCF_CORNER=$$corner CCF_PATHS=$(PATHS_COUNT) CCF_OUT=$(PATHS_OUT)/$${mode}_$$corner \
	    CCF_LAYOUT=$(SIGNOFF_RUN)/layout/final.def CCF_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef \
	    CCF_LIBERTY_COPIES=$(SIGNOFF_RUN)/liberty CCF_SDC=constraints/ccf_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(PATHS_TIMER) scripts/path_report.tcl 2>&1 | tee $(PATHS_OUT)/$${mode}_$$corner.log | grep '^path_report:'; \
	  done; \
	done
	scripts/path_summary --paths $(PATHS_OUT) --signoff $(SIGNOFF_RUN) --count $(PATHS_COUNT) --output $(PATHS_TABLES)

# Hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC
# Each corner's timing model is written in a session of its own, from
# constraints without the driving cells, which would count a port driver
# into every arc of the model.
HANDOFF = $(BUILD)/handoff

handoff: $(STAMPS)/final.done
	@mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(SDC_FUNC) > $(HANDOFF)/ccf_model.sdc
	for corner in SS FF; do \
	    CCF_CORNER=$$corner CCF_ODB=$(RESULTS)/6_final.odb CCF_MODEL_SDC=$(HANDOFF)/ccf_model.sdc \
	    CCF_HANDOFF=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_CMD) flow/handoff.tcl || exit 1; \
	done
	cp $(FINAL)/ccf.gds $(HANDOFF)/ccf.gds
	cp constraints/ccf_func.sdc constraints/ccf_shift.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)
