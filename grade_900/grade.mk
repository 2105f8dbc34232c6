# The 900 MHz grade: release 1.3's RTL with the grade's patch, synthesized and laid out in its own folder, in the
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
# Release 1.3's patch goes first, then the grade's own.
grade-rtl: $(GRADE_DIR)/rtl/files.f

$(GRADE_DIR)/rtl.sha256: FORCE
	$(call stage_stamp,true,$(sort $(wildcard rtl/*)) eco/rtl.patch $(GRADE)/rtl.patch)

$(GRADE_DIR)/rtl/files.f: $(GRADE_DIR)/rtl.sha256
	rm -rf $(GRADE_DIR)/rtl
	cp -r rtl $(GRADE_DIR)/rtl
	patch -s -p1 -d $(GRADE_DIR) < eco/rtl.patch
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

grade-function: grade-rtl eco-tb
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(GRADE_DIR)/signoff/function

grade-bench: grade-rtl eco-tb
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff/bench

grade-check-floorplan-cases: grade-place
	$(GRADE_MAKE) check-floorplan-cases CHECK_DEF=$(GRADE_FLOW_DIR)/3_place.def
