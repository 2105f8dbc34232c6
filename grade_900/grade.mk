# The 900 MHz grade: the block's RTL with the grade's patch, synthesized and laid out in its own folder, in the
# 800 MHz block's outline, pins and floorplan

ifndef PNR
include tools/tools.mk
endif

GRADE := grade_900
GRADE_DIR := build/grade_900
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/line_scheduler_900.toml
GRADE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE)/design.json"))["clocks"][0]["period_ns"])')
GRADE_SDC_FILES := constraints/grade_900/func.sdc constraints/grade_900/core_clock.sdc constraints/common.sdc \
    $(GRADE)/design.json

.PHONY: grade-rtl grade-floorplan grade-place grade-cts grade-route grade-gds grade-early grade-check-floorplan \
    grade-check-floorplan-cases \
    grade-ci-place grade-equiv-place

# Patched copy
grade-rtl: $(GRADE_DIR)/rtl/files.f

$(GRADE_DIR)/rtl.sha256: FORCE
	$(call stage_stamp,true,$(sort $(wildcard rtl/*)) $(GRADE)/rtl.patch)

$(GRADE_DIR)/rtl/files.f: $(GRADE_DIR)/rtl.sha256
	rm -rf $(GRADE_DIR)/rtl
	cp -r rtl $(GRADE_DIR)/rtl
	patch -s -p1 -d $(GRADE_DIR) < $(GRADE)/rtl.patch
	sed -i 's|^rtl/|$(GRADE_DIR)/rtl/|' $@

# Layout stages
# The flow's own rules, run in the grade's folder with the grade's netlist, constraints and settings
GRADE_FLOW_VARS := FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) \
    FLOW_SDC=constraints/grade_900/func.sdc FLOW_SDC_FILES="$(GRADE_SDC_FILES)" \
    FLOW_GRADE_SETTINGS=$(GRADE)/settings.tcl
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_FLOW_VARS)

grade-floorplan: $(GRADE_SYNTH_NETLIST)
	$(GRADE_MAKE) floorplan

grade-place: $(GRADE_SYNTH_NETLIST)
	$(GRADE_MAKE) place

grade-cts: $(GRADE_SYNTH_NETLIST)
	$(GRADE_MAKE) cts

grade-route: $(GRADE_SYNTH_NETLIST)
	$(GRADE_MAKE) route

grade-gds: $(GRADE_SYNTH_NETLIST)
	$(GRADE_MAKE) gds

grade-ci-place: $(GRADE_SYNTH_NETLIST)
	$(GRADE_MAKE) ci-place

grade-equiv-place: grade-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_NETLIST=$(GRADE_FLOW_DIR)/3_place.v \
	    EQUIV_SCAN=1 EQUIV_ROOT=$(GRADE_DIR)/equiv SYNTH_FILE_LIST=$(GRADE_FILE_LIST) EQUIV_STAGES=$(GRADE_SYNTH_DIR)/stages \
	    EQUIV_SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST)

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan CHECK_DEF=$(GRADE_FLOW_DIR)/3_place.def

# Constraints and taps on the placed layout
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff/early

# Function checks of the grade: its lock, design, bench, coverage and mutants
.PHONY: grade-function grade-bench

grade-function: grade-rtl
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(GRADE_DIR)/signoff/function

grade-bench: grade-rtl
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff/bench

grade-check-floorplan-cases: grade-place
	$(GRADE_MAKE) check-floorplan-cases CHECK_DEF=$(GRADE_FLOW_DIR)/3_place.def

# Sign-off of the grade on its final layout
.PHONY: grade-signoff

grade-signoff: grade-gds grade-rtl
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Worst paths of the grade
# The same report as the 800 MHz block's, on the grade's final database against the grade's sign-off run, with
# the grade's constraints in func and mbist.
GRADE_WORST_PATHS_SIGNOFF ?= build/signoff/line_scheduler_900
GRADE_WORST_PATHS_DIR := $(GRADE_DIR)/worst_paths
GRADE_WORST_PATHS_RUNS := $(foreach mode,func mbist shift capture,$(foreach corner,slow fast,\
    $(GRADE_WORST_PATHS_DIR)/$(mode)_$(corner).rpt))
grade_mode_sdc = $(if $(filter func mbist,$(1)),constraints/grade_900/$(1).sdc,constraints/$(1).sdc)

.PHONY: grade-worst-paths

grade-worst-paths: $(GRADE_WORST_PATHS_RUNS)
	@cat $^ | tee $(GRADE_WORST_PATHS_DIR)/worst_paths.txt

$(GRADE_WORST_PATHS_DIR)/%.rpt: scripts/worst_paths.tcl $(SIGNOFF_TIMING_SCRIPT) \
    $(GRADE_WORST_PATHS_SIGNOFF)/report.json $(GRADE_FLOW_DIR)/6_final.odb $(GRADE_SDC_FILES) \
    constraints/grade_900/mbist.sdc constraints/shift.sdc constraints/capture.sdc
	@mkdir -p $(GRADE_WORST_PATHS_DIR)
	rm -f $@
	FLOW_RESULTS=$(GRADE_WORST_PATHS_DIR) FLOW_THREADS=1 PATHS_MODE=$(word 1,$(subst _, ,$*)) \
	    PATHS_CORNER=$(word 2,$(subst _, ,$*)) PATHS_REPORT=$@ PATHS_ODB=$(GRADE_FLOW_DIR)/6_final.odb \
	    PATHS_SIGNOFF=$(GRADE_WORST_PATHS_SIGNOFF) PATHS_TIMING_SCRIPT=$(SIGNOFF_TIMING_SCRIPT) \
	    PATHS_SDC=$(call grade_mode_sdc,$(word 1,$(subst _, ,$*))) \
	    $(PNR) scripts/worst_paths.tcl > $(GRADE_WORST_PATHS_DIR)/$*.log 2>&1 \
	    || { tail -n 20 $(GRADE_WORST_PATHS_DIR)/$*.log; exit 1; }

# Floorplan picture of the grade's final layout, every macro named, for the README
.PHONY: grade-picture

grade-picture: grade-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-picture \
	    FLOORPLAN_DEF=$(GRADE_FLOW_DIR)/6_final.def FLOORPLAN_PNG=doc/floorplan_900.png

# Hand-off views of the grade
# The block's view steps and their checks on the grade's routed layout. The views constraints of func and mbist
# read the grade's mode files, those of shift and capture the block's.
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_VIEWS_VARS := VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_FROM=$(GRADE_FLOW_DIR) VIEWS_SDC_DIR=constraints/$(GRADE) \
    VIEWS_MODE_FILES="$(GRADE_SDC_FILES) constraints/$(GRADE)/mbist.sdc" FLOW_GRADE_SETTINGS=$(GRADE)/settings.tcl \
    LIBERTY_SETTINGS=$(GRADE)/check_settings.tcl VIEWS_CASE_DIR=$(GRADE_CHECKS_DIR)/views_cases

.PHONY: grade-views grade-views-period grade-own-checks

grade-views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views check-views check-views-cases \
	    $(GRADE_VIEWS_VARS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-views-period

# The view checks read the constraints back but do not know the period, so the SDC of func and mbist is held to
# the grade's clk here.
GRADE_PERIOD_PS = $(shell python3 -c 'print(round($(GRADE_PERIOD_NS) * 1000))')

grade-views-period:
	@for mode in func mbist; do \
	    sdc=$(GRADE_VIEWS_DIR)/line_scheduler_$$mode.sdc; \
	    grep -q '^create_clock -name clk -period $(GRADE_PERIOD_PS)\.0000 ' $$sdc \
	        || { echo "grade-views: $$sdc does not time clk at $(GRADE_PERIOD_PS) ps"; exit 1; }; \
	done; echo "grade-views: func and mbist time clk at $(GRADE_PERIOD_PS) ps"

# Own checks of the grade
# The block's own checks on the grade's final layout, netlist, views and RTL copy, at the grade's period.
# ci-place-cases stays out: it edits common.sdc beside a copy of the mode file, while the grade's mode files read
# it from the folder above theirs. The grade's placement checks run in CI (grade-ci-place).
GRADE_OWN_CHECKS = $(filter-out ci-place-cases,$(OWN_CHECKS)) unit-checks \
    unit-checks-cases

GRADE_CHECK_VARS = CHECK_DEF=$(GRADE_FLOW_DIR)/6_final.def CHECK_CHAINS=$(GRADE_FLOW_DIR)/4_1_cts.scan_chains.txt \
    CHECK_SETTINGS=$(GRADE)/check_settings.tcl FLOORPLAN_CASE_DIR=$(GRADE_CHECKS_DIR)/floorplan_cases \
    CELLS_DEF=$(GRADE_FLOW_DIR)/6_final.def CELLS_SETTINGS=$(GRADE)/check_settings.tcl \
    UTILIZATION_DEFS="$(GRADE_FLOW_DIR)/3_place.def $(GRADE_FLOW_DIR)/6_final.def" \
    CELLS_CASE_DIR=$(GRADE_CHECKS_DIR)/cells_cases $(GRADE_VIEWS_VARS) GATE_NETLIST=$(GRADE_FLOW_DIR)/6_final.v \
    SCAN_CHAINS=$(GRADE_FLOW_DIR)/4_1_cts.scan_chains.txt GATE_DIR=$(GRADE_DIR)/gate RTL_DIR=$(GRADE_DIR)/rtl \
    RTL_FILE_LIST=$(GRADE_DIR)/rtl/files.f RTL_SIM_DIR=$(GRADE_DIR)/rtlsim CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
    PERIOD_DESIGN=$(GRADE)/design.json PERIOD_CASES=$(GRADE_CHECKS_DIR)/period_cases

grade-own-checks: grade-rtl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(GRADE_OWN_CHECKS) $(GRADE_CHECK_VARS)

# Maps of the drop that the grade's sign-off run solved, for the grid note
.PHONY: grade-ir-maps

grade-ir-maps:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-maps \
	    IR_MAP_DIR=build/signoff/line_scheduler_900/ir IR_DIR=$(GRADE_DIR)/ir IR_MAP_DOC_SUFFIX=_900
