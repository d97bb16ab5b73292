# Checks, sign-off and hand-off of ccf

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff
CHECK_OUT = $(BUILD)/checks/$(GRADE)

# Sign-off configuration of each layout at each grade
CONFIG_standard_1g41 = ccf
CONFIG_standard_1g6 = ccf_1g6
CONFIG_compact_1g41 = ccf_compact
CONFIG_compact_1g6 = ccf_compact_1g6
CONFIG_1g41 = $(CONFIG_$(LAYOUT)_1g41)
CONFIG_1g6 = $(CONFIG_$(LAYOUT)_1g6)
CHECK_PERIOD_NS = $(shell echo $(CHECK_PERIOD_PS) | awk '{printf "%.3f", $$1 / 1000}')
FINAL = $(BUILD)/final

PHONY_GRADES = bench_1g6 flow_checks_1g6
.PHONY: $(PHONY_GRADES) bench mutants coverage early early_synth flow_checks clock_report scan_check xcheck xstart \
    hold_index_proof hold_index_equivalence \
    equivalence project_checks signoff ci handoff check_views views_case model_tests worst_paths

# Testbench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) run signoff/ccf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench_1g6:
	$(SIGNOFF) run signoff/ccf_1g6.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1g6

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
	$(SIGNOFF) run signoff/$(CONFIG_1g41).toml -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_$(CONFIG_1g41)

# Routed design: constraints, macros, supplies, routing and slack
# signoff/pending lists what may still be open, so an unlisted miss fails.
# The layout's configuration at each grade
flow_checks: $(STAMPS)/final.done
	$(SIGNOFF) run signoff/$(CONFIG_1g41).toml -j $(SIGNOFF_JOBS) \
	    --only lock,constrained,sdc,exceptions,macros,grid,routing,slack,rebuilt --out $(SIGNOFF_OUT)/flow_$(CONFIG_1g41)

flow_checks_1g6: $(STAMPS)/final.done
	$(SIGNOFF) run signoff/$(CONFIG_1g6).toml -j $(SIGNOFF_JOBS) \
	    --only lock,constrained,sdc,exceptions,macros,grid,routing,slack,rebuilt --out $(SIGNOFF_OUT)/flow_$(CONFIG_1g6)

# Project scripts for the targets that sign-off does not measure
clock_report: $(ROUTED)
	@mkdir -p $(CHECK_OUT)
	CCF_LAYOUT=$(RESULTS)/6_final.odb CCF_SDC=$(SDC_FUNC) CCF_SPEF=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_CMD) scripts/clock_report.tcl | tee $(CHECK_OUT)/clock_report.txt

# Clock gating per unit, with the power of the grade's sign-off run where one
# exists
# The power rows must match the netlist instance for instance, so the run
# must be of this layout.
GATING_POWER ?= $(wildcard $(SIGNOFF_OUT)/$(CONFIG_$(GRADE))/power/instances.tsv)

.PHONY: gating_report
gating_report: $(ROUTED)
	@mkdir -p $(CHECK_OUT)
	scripts/gating_report $(FINAL)/ccf.v $(if $(GATING_POWER),--power $(GATING_POWER)) \
	    | tee $(CHECK_OUT)/gating_report.txt

scan_check: $(ROUTED)
	tools/sim_scan.sh $(FINAL)/ccf.v $(CHECK_OUT)/scan

xcheck:
	tools/sim_xcheck.sh rtl $(CHECK_OUT)/xcheck

# Mutant 90 of sign-off's draw in release 1.0: a proof by induction that it
# is equivalent on the RTL of the 1.0 freeze. The equivalence tool's own
# attempt on the mutant ends without an answer. The proof stands for that
# release; the RTL of 2.0 is proved against 1.4's by gate_equivalence.
MUTANT_90 = tests/cases/mutants/hold_index_load_stuck1.patch
MUTANT_90_NOW = tests/cases/mutants/hold_index_free_clock.patch

hold_index_proof:
	scripts/prove_hold_index --commit $(FROZEN_COMMIT) $(MUTANT_90) $(CHECK_OUT)/hold_index

hold_index_equivalence:
	$(MUTANT_EQUIV_CMD) $(MUTANT_90_NOW) $(CHECK_OUT)/hold_index_equivalence

# Equivalence of the RTL with the frozen RTL, every clock gate and the divided
# clock read as a load enable on core_clk
FROZEN_COMMIT ?= bec4ac4
GATE_CASES = tests/cases/gating
GATE_FAULTS = tap_addr_gate_no_reset tap_addr_wrong_value sram_gate_on_write cfg_gate_wrong_phase \
    prime_latch_gate unknown_gate_cell prime_renamed_register
GATE_CHECK = GATE_PROVER='$(GATE_EQUIV_CMD)' scripts/gate_equivalence

.PHONY: gate_equivalence gate_equivalence_cases
# The RTL against release 1.4's function: the RTL of its commit with the
# saturation status patch of that commit applied. The RTL's order error
# mends change that function, so the RTL is taken with them reversed, and
# the directed tests of tests/order_tb.sv stand for the mends themselves.
RELEASE_1_4 = f448293
MENDS_OUT = tests/cases/gating/order_error_mends_out.patch
gate_equivalence:
	@mkdir -p $(CHECK_OUT)/gate_equivalence
	git show $(RELEASE_1_4):eco/rtl.patch > $(CHECK_OUT)/gate_equivalence/rtl_1_4.patch
	$(GATE_CHECK) --commit $(RELEASE_1_4) --golden-patch $(CHECK_OUT)/gate_equivalence/rtl_1_4.patch \
	    --work-patch $(MENDS_OUT) $(CHECK_OUT)/gate_equivalence

# The gated edit of the frozen RTL must pass, and each fault and a missing
# commit must fail
gate_equivalence_cases:
	@mkdir -p $(CHECK_OUT)/gate_cases
	$(GATE_CHECK) --commit $(FROZEN_COMMIT) --patch $(GATE_CASES)/gated_edit.patch $(CHECK_OUT)/gate_cases/gated_edit
	@for fault in $(GATE_FAULTS) missing_commit; do \
	    echo "gate_equivalence_cases: $$fault"; \
	    if [ $$fault = missing_commit ]; then \
	        options="--commit 0000000"; \
	    else \
	        options="--commit $(FROZEN_COMMIT) --patch $(GATE_CASES)/$$fault.patch"; \
	    fi; \
	    if $(GATE_CHECK) $$options $(CHECK_OUT)/gate_cases/$$fault > $(CHECK_OUT)/gate_cases/$$fault.log 2>&1; then \
	        echo "gate_equivalence_cases: FAIL, $$fault passed"; exit 1; \
	    fi; \
	    grep -E 'FAIL|diagnosis: points|error:' $(CHECK_OUT)/gate_cases/$$fault.log | head -3; \
	done
	@echo "gate_equivalence_cases: PASS, the gated edit passes and every fault fails"

# Every testbench run from an all-unknown start, on the RTL and on the routed netlist
xstart: $(ROUTED)
	PERIOD_NS=$(CHECK_PERIOD_NS) tools/sim_xstart.sh rtl $(CHECK_OUT)/xstart/rtl
	PERIOD_NS=$(CHECK_PERIOD_NS) tools/sim_xstart.sh $(FINAL)/ccf.v $(CHECK_OUT)/xstart/final

# Latency of every chain around the workload's tap swap, on the routed netlist
# and on the RTL, which must print the same table
.PHONY: latency
latency: $(ROUTED)
	@mkdir -p $(CHECK_OUT)/latency
	PERIOD_NS=$(CHECK_PERIOD_NS) tools/sim_latency.sh $(FINAL)/ccf.v $(CHECK_OUT)/latency/final | tee $(CHECK_OUT)/latency/final.log
	PERIOD_NS=$(CHECK_PERIOD_NS) tools/sim_latency.sh rtl $(CHECK_OUT)/latency/rtl | tee $(CHECK_OUT)/latency/rtl.log
	diff $(CHECK_OUT)/latency/rtl/latency.txt $(CHECK_OUT)/latency/final/latency.txt
	@echo "latency: PASS, the routed netlist and the RTL print the same table"

# Cycle of every AXI handshake of the axi and workload runs, on the routed
# netlist and on the RTL, which must agree
.PHONY: axi_cycles
axi_cycles: $(ROUTED)
	@mkdir -p $(CHECK_OUT)
	PERIOD_NS=$(CHECK_PERIOD_NS) tools/sim_axi_cycles.sh rtl $(FINAL)/ccf.v $(CHECK_OUT)/axi_cycles | tee $(CHECK_OUT)/axi_cycles.log

equivalence: $(STAMPS)/final.done
	$(EQUIV_CMD) $(FINAL)/ccf.v

project_checks:
	scripts/project_checks $(PROJECT_CHECKS)

# No cell with two inputs on one net, in the synthesized and the final netlist
.PHONY: tied_inputs
tied_inputs: $(ROUTED)
	scripts/tied_inputs --platform $(PLATFORM_DIR) $(SYNTH_DIR)/ccf.v $(FINAL)/ccf.v

# Spare cell groups in the placed and the final layout: cells, tie nets and
# distances on the grid
.PHONY: check_spares
check_spares: $(PLACED) $(ROUTED)
	scripts/check_spares --spares $(CCF_SPARES) --tb1-shift $(CCF_TB1_SHIFT) --halo-x $(MACRO_ROWS_HALO_X) --platform $(PLATFORM_DIR) --netlist $(FINAL)/ccf.v \
	    $(RESULTS)/3_place.def $(FINAL)/ccf.def

# Every exception of the constraints in each stage's written constraints, and
# no stage log with a warning on an exception
STAGE_SDCS = $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,$(RESULTS)/$(stage).sdc)
FLOW_LOGS = $(ORFS_WORK)/logs/asap7/ccf/base
EXCEPTIONS_TIMER ?= $(LAYOUT_CMD)

.PHONY: check_exceptions
check_exceptions: $(ROUTED)
	CCF_TIMER='$(EXCEPTIONS_TIMER)' FLOW_HOME=$(FLOW_HOME) \
	    scripts/check_exceptions --constraints $(SDC_FUNC) --def $(FINAL)/ccf.def --logs $(FLOW_LOGS) \
	    --work $(CHECK_OUT)/exceptions $(STAGE_SDCS)

# Project scripts
# The checks of the layout's structure run once for each layout, and those of
# the RTL and the divided clock case once, with the standard layout. Those
# that time the layout, read its constraints or simulate at the clock's
# period run at each grade.
PROJECT_CHECKS = vt_mix tied_inputs hold_buffers check_exceptions check_floorplan check_spares scan_check
RTL_CHECKS = xcheck gate_equivalence views_case
GRADE_CHECKS = clock_report gating_report xstart latency axi_cycles check_views

.PHONY: project_checks_all
project_checks_all:
	status=0; \
	scripts/project_checks $(PROJECT_CHECKS) $(if $(filter standard,$(LAYOUT)),$(RTL_CHECKS)) || status=1; \
	GRADE=1g41 scripts/project_checks $(GRADE_CHECKS) || status=1; \
	GRADE=1g6 scripts/project_checks $(GRADE_CHECKS) || status=1; \
	exit $$status

# Routed checks of one layout: its hand-off views, its configurations'
# routed checks at both grades, equivalence and the project scripts
.PHONY: layout_checks
layout_checks: $(STAMPS)/final.done
	$(MAKE) early
	$(MAKE) handoff
	$(MAKE) flow_checks
	$(MAKE) flow_checks_1g6
	$(MAKE) equivalence
	$(MAKE) project_checks_all

# Continuous integration: the bench at both grades, both layouts through
# routing and their routed checks
ci:
	$(MAKE) model_tests
	$(MAKE) mutants
	$(MAKE) bench_1g6
	$(MAKE) coverage
	$(MAKE) early_synth
	$(MAKE) final LAYOUT=standard
	$(MAKE) final LAYOUT=compact
	$(MAKE) layout_checks LAYOUT=standard
	$(MAKE) layout_checks LAYOUT=compact

# Full sign-off from a clean build: both layouts, each under both grades'
# configurations, with its equivalence proof and project scripts
# The hand-off views are built first, since sign-off compares the committed
# ones with them. The layouts have separate build folders, so make -j2
# signoff takes them side by side. SIGNOFF_RUN_FLAGS adds options to each
# sign-off run, such as --record.
SIGNOFF_RUN_FLAGS ?=
.PHONY: signoff signoff_layout
signoff:
	status=0; \
	$(MAKE) signoff_layout LAYOUT=standard & standard=$$!; \
	$(MAKE) signoff_layout LAYOUT=compact & compact=$$!; \
	wait $$standard || status=1; \
	wait $$compact || status=1; \
	exit $$status

signoff_layout:
	$(MAKE) final handoff
	status=0; \
	$(SIGNOFF) run signoff/$(CONFIG_1g41).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(CONFIG_1g6).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) project_checks_all || status=1; \
	exit $$status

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

# Hold and setup gap between each stage's own timing and a sign-off run of
# the same layout, per endpoint class
GAP_SIGNOFF ?= build/signoff/slack
GAP_OUT = $(CHECK_OUT)/gap
GAP_STAGES = 4_cts 5_1_grt 6_final

.PHONY: hold_gap
hold_gap: $(ROUTED)
	@mkdir -p $(GAP_OUT)
	rm -f $(GAP_OUT)/*.tsv
	for stage in $(GAP_STAGES); do \
	  CCF_STAGE=$$stage CCF_OUT=$(abspath $(GAP_OUT))/$$stage.tsv $(ORFS_CMD) run \
	    RUN_SCRIPT=$(abspath scripts/endpoint_slack.tcl) RUN_LOG_NAME_STEM=endpoint_slack_$$stage | grep '^endpoint_slack:'; \
	done
	scripts/hold_gap --flow $(GAP_OUT) --signoff $(GAP_SIGNOFF) | tee $(GAP_OUT)/hold_gap.txt

# Hold buffers of the final netlist by the endpoint kind that they feed
.PHONY: hold_buffers
hold_buffers: $(ROUTED)
	@mkdir -p $(CHECK_OUT)
	scripts/hold_buffers --platform $(PLATFORM_DIR) --expect-some --tsv $(CHECK_OUT)/hold_buffers.tsv \
	    $(FINAL)/ccf.v | tee $(CHECK_OUT)/hold_buffers.txt

# Hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC
# The parasitics, layout and netlist serve both grades. Each grade gets its
# own timing models and port transitions in a folder of its own, written with
# its period, and the abstract, which must come out the same for both.
HANDOFF ?= $(BUILD)/handoff
GRADE_VIEWS = $(HANDOFF)/$(GRADE)

# Write one timing model, for one mode at one corner
# Each model is written in a session of its own, with only that corner's
# libraries loaded, from constraints without the driving cells, which would
# count a port driver into every arc of the model. The ports take the
# transitions of flat timing instead.
define timing_model
	@echo "handoff: writing $(GRADE)/$(4).lib, $(1) mode at $(2)"
	CCF_CORNER=$(2) CCF_ODB=$(RESULTS)/6_final.odb CCF_MODEL_SDC=$(GRADE_VIEWS)/ccf_$(1)_model.sdc \
	    CCF_PORT_TRANSITIONS=$(GRADE_VIEWS)/ccf_$(1)_$(3)_ports.sdc CCF_MODEL_SETTINGS=$(MODEL_SETTINGS) \
	    CCF_SPEF=$(HANDOFF)/ccf_$(3).spef CCF_MODEL=$(GRADE_VIEWS)/$(4).lib $(5) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_CMD) -threads $(FLOW_THREADS) flow/handoff.tcl > $(GRADE_VIEWS)/$(4).log
endef

handoff: $(ROUTED)
	@mkdir -p $(HANDOFF)

	@# Extract each corner's parasitics as sign-off does, from the final DEF
	for corner in SS FF; do \
	    echo "handoff: extracting the $$corner parasitics"; \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    CCF_CORNER=$$corner CCF_DEF=$(FINAL)/ccf.def CCF_SPEF=$(HANDOFF)/ccf_$$lower.spef FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_init -threads $(FLOW_THREADS) flow/handoff_rc.tcl > $(HANDOFF)/ccf_$$lower.spef.log; \
	done

	@# Timing models of each grade
	$(MAKE) --no-print-directory handoff_grade GRADE=1g41
	$(MAKE) --no-print-directory handoff_grade GRADE=1g6
	cmp $(HANDOFF)/1g41/ccf.lef $(HANDOFF)/1g6/ccf.lef
	cp $(HANDOFF)/1g6/ccf.lef $(HANDOFF)/ccf.lef

	@# Layout, netlist and constraints as built
	cp $(FINAL)/ccf.gds $(FINAL)/ccf.v $(HANDOFF)/
	cp constraints/ccf_func.sdc constraints/ccf_shift.sdc $(HANDOFF)/
	@ls -l $(HANDOFF) $(HANDOFF)/1g41 $(HANDOFF)/1g6

.PHONY: handoff_grade
handoff_grade: $(ROUTED)
	@mkdir -p $(GRADE_VIEWS)

	@# Measure every input's transition in flat timing, per mode and corner
	for mode in func shift; do \
	    for corner in SS FF; do \
	        echo "handoff: measuring the input transitions at $(CHECK_PERIOD_PS) ps, $$mode mode at $$corner"; \
	        lower=$$(echo $$corner | tr A-Z a-z); \
	        CCF_CORNER=$$corner CCF_DEF=$(FINAL)/ccf.def CCF_SPEF=$(HANDOFF)/ccf_$$lower.spef \
	            CCF_SDC=constraints/ccf_$$mode.sdc CCF_PORT_TRANSITIONS=$(GRADE_VIEWS)/ccf_$${mode}_$${lower}_ports.sdc \
	            FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(FLOW_THREADS) flow/handoff_ports.tcl \
	            > $(GRADE_VIEWS)/ccf_$${mode}_$${lower}_ports.log; \
	    done; \
	done

	@# Timing models of both modes, and the abstract from the slow session
	grep -v set_driving_cell constraints/ccf_func.sdc > $(GRADE_VIEWS)/ccf_func_model.sdc
	grep -v set_driving_cell constraints/ccf_shift.sdc > $(GRADE_VIEWS)/ccf_shift_model.sdc
	$(call timing_model,func,SS,ss,ccf_ss,CCF_LEF=$(GRADE_VIEWS)/ccf.lef)
	$(call timing_model,func,FF,ff,ccf_ff)
	$(call timing_model,shift,SS,ss,ccf_shift_ss)
	$(call timing_model,shift,FF,ff,ccf_shift_ff)

	@# The grade's period, read ahead of the constraints
	printf '%s\n' "# core_clk period of the $(GRADE) grade, read ahead of ccf_func.sdc and ccf_shift.sdc" \
	    "set ::env(CCF_CORE_PERIOD_PS) $(CHECK_PERIOD_PS)" > $(GRADE_VIEWS)/ccf_period.sdc

# Hand-off views of the divided clock case
# A small routed block whose AXI output is reached from a cfg_clk register and
# from a core_clk register, as the block's handshake outputs are, gets its
# views and their check as the block does. Its model written from the
# constraints' clocks alone must fail the check, and the hand-off's pass.
CASE = tests/cases/views/divider_case
CASE_WORK ?= $(CHECK_OUT)/views_case

views_case:
	@rm -rf $(CASE_WORK)
	@mkdir -p $(CASE_WORK)/constrained $(CASE_WORK)/handoff
	@echo "views_case: placing and routing $(CASE).v"
	CCF_CASE_NETLIST=$(CASE).v CCF_CASE_SDC=$(CASE).sdc CCF_CASE_ODB=$(CASE_WORK)/case.odb \
	    CCF_CASE_DEF=$(CASE_WORK)/case.def FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_CMD) -threads 2 flow/views_case.tcl > $(CASE_WORK)/layout.log
	grep -v set_driving_cell $(CASE).sdc > $(CASE_WORK)/model.sdc
	for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "views_case: extracting and writing the models at $$corner"; \
	    CCF_CORNER=$$corner CCF_DEF=$(CASE_WORK)/case.def CCF_SPEF=$(CASE_WORK)/ccf_$$lower.spef FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_init -threads 2 flow/handoff_rc.tcl > $(CASE_WORK)/ccf_$$lower.spef.log; \
	    CCF_CORNER=$$corner CCF_DEF=$(CASE_WORK)/case.def CCF_SPEF=$(CASE_WORK)/ccf_$$lower.spef CCF_SDC=$(CASE).sdc \
	        CCF_PORT_TRANSITIONS=$(CASE_WORK)/ports_$$lower.sdc FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_init -threads 2 flow/handoff_ports.tcl > $(CASE_WORK)/ports_$$lower.log; \
	    for variant in constrained handoff; do \
	        CCF_MODEL_AS_CONSTRAINED=$$([ $$variant = constrained ] && echo 1 || echo 0) \
	        CCF_CORNER=$$corner CCF_ODB=$(CASE_WORK)/case.odb CCF_MODEL_SDC=$(CASE_WORK)/model.sdc \
	        CCF_PORT_TRANSITIONS=$(CASE_WORK)/ports_$$lower.sdc CCF_MODEL_SETTINGS=$(MODEL_SETTINGS) \
	        CCF_SPEF=$(CASE_WORK)/ccf_$$lower.spef CCF_MODEL=$(CASE_WORK)/$$variant/ccf_$$lower.lib \
	        CCF_LEF=$(CASE_WORK)/$$variant/ccf.lef FLOW_HOME=$(FLOW_HOME) \
	            $(LAYOUT_CMD) -threads 2 flow/handoff.tcl > $(CASE_WORK)/$$variant/ccf_$$lower.log; \
	    done; \
	done
	for variant in constrained handoff; do \
	    echo "views_case: checking the $$variant views"; \
	    CCF_TIMER='openroad -no_splash -no_init -exit -threads 2' FLOW_HOME=$(FLOW_HOME) \
	        scripts/check_views --views $(CASE_WORK)/$$variant --spef $(CASE_WORK) --def $(CASE_WORK)/case.def \
	        --work $(CASE_WORK)/$$variant/check --modes func --sdc $(CASE).sdc --timing-only \
	        > $(CASE_WORK)/$$variant.txt || true; \
	    grep 'FAIL\|PASS\|s_axi_rvalid' $(CASE_WORK)/$$variant.txt; \
	done
	@grep -q '^check_views: FAIL func SS AXI4-Lite output' $(CASE_WORK)/constrained.txt \
	    || { echo "views_case: FAIL, the constrained model was not caught"; exit 1; }
	@grep -q '^check_views: PASS' $(CASE_WORK)/handoff.txt \
	    || { echo "views_case: FAIL, the hand-off's model differs from the case's layout"; exit 1; }
	@echo "views_case: PASS, the check fails the constrained model and passes the hand-off's"

# Interface timing of the hand-off views against flat timing of the layout
# Sign-off's own timer runs both sides, because the layout tool takes the
# reference register of a port budget at the other corner for outputs.
# VIEWS can name another folder of views, such as one with a planted fault.
VIEWS ?= $(GRADE_VIEWS)
VIEWS_WORK ?= $(CHECK_OUT)/views
VIEWS_TIMER ?= openroad -no_splash -no_init -exit -threads $(FLOW_THREADS)

check_views: $(ROUTED)
	@mkdir -p $(VIEWS_WORK)
	CCF_TIMER='$(VIEWS_TIMER)' FLOW_HOME=$(FLOW_HOME) \
	    scripts/check_views --views $(VIEWS) --spef $(HANDOFF) --def $(FINAL)/ccf.def \
	    --work $(VIEWS_WORK) | tee $(VIEWS_WORK)/check_views.txt
