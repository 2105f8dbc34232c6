# line_scheduler: RTL to placed database, models and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

CONFIG := signoff/line_scheduler.toml
SIGNOFF_JOBS ?= 8

# The core period that the testbenches run at
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

include tools/tools.mk
include tools/synth.mk
include tools/gatesim.mk
include tools/activity.mk
include tools/rtlsim.mk
include tools/units.mk
include scripts/units.mk
include flow/flow.mk
include flow/ci_cases.mk
include flow/views.mk
include flow/ir.mk
include tools/mutant_proofs/mutant_proofs.mk
include tests/formal/formal.mk
include tests/formal/return_path.mk
include flow/reports.mk
include grade_900/grade.mk

.PHONY: all model bench mutants function design early check-floorplan ci ci-function ci-layout own-checks signoff \
    clean

all: place

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Function checks of the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Proofs at the unit's boundary of the three mutants that survive the bench, with their bad inputs (tests/formal)
.PHONY: mutant-unit-proofs

mutant-unit-proofs:
	$(MAKE) --no-print-directory -k unit-proofs unit-proofs-cases formal-return-path formal-return-path-cases

design:
	signoff run $(CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/design

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.def
	signoff run $(CONFIG) --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# CI
# CI covers the 900 MHz grade: its function checks, and its layout through placement with the checks of constraints,
# macros, supplies and the floorplan, the placed netlist's equivalence and the early sign-off. The 800 MHz block
# gets its lock and design checks, and the bench's two runs at 48 dies. The function checks and the layout share no
# file, so they run side by side. The function checks take most of the time and get most of the cores. The layout
# part runs its steps one after the other on the rest, which changes its placement from that of a full build, and
# nothing compares the two.
CI_FUNCTION_JOBS ?= 11
CI_LAYOUT_THREADS ?= 4

# Both parts read the grade's RTL copy, which is made first so that they never make it together.
ci:
	$(MAKE) --no-print-directory grade-rtl
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-layout

ci-function:
	@start=$$(date +%s); $(MAKE) --no-print-directory grade-function design pick-order-48 serve-order-48 \
	    SIGNOFF_JOBS=$(CI_FUNCTION_JOBS); \
	    status=$$?; echo "ci: function checks took $$(( $$(date +%s) - start )) s"; exit $$status

ci-layout:
	@start=$$(date +%s); $(MAKE) --no-print-directory grade-ci-place grade-equiv-place grade-early \
	    grade-check-floorplan grade-check-floorplan-cases SIGNOFF_JOBS=$(CI_LAYOUT_THREADS) \
	    FLOW_THREADS=$(CI_LAYOUT_THREADS) PLACE_THREADS=$(CI_LAYOUT_THREADS) ROUTE_THREADS=$(CI_LAYOUT_THREADS); \
	    status=$$?; echo "ci: layout checks took $$(( $$(date +%s) - start )) s"; exit $$status

# The project's own checks of what sign-off does not measure, each with the bad inputs that it must reject. They
# run on the final layout, netlist and views.
OWN_CHECKS := check-floorplan check-floorplan-cases check-cells check-cells-cases check-views check-views-cases gate-sim \
    scan-capture reset-skew reset-skew-cases index-cases bench-period-cases \
    gate-cases ci-place-cases extra-bench pick-order-48 serve-order-48

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) CHECK_DEF=$(FLOW_DIR)/6_final.def

# Every stage from the RTL to GDS and the hand-off views, of the block and of the 900 MHz grade; the sign-off
# command on each layout, followed by its own checks and its worst-path report from the command's timing. The
# checks run also when a command fails, and a failure of any fails the target.
SIGNOFF_ARGS ?=

signoff: gds views grade-gds grade-rtl
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	    $(MAKE) --no-print-directory worst-paths worst-paths-cases || status=1; \
	    $(MAKE) --no-print-directory grade-views || status=1; \
	    signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory grade-own-checks || status=1; \
	    $(MAKE) --no-print-directory grade-worst-paths || status=1; exit $$status

clean:
	rm -rf build/*

# README picture of the final routed design, written by flow/picture.tcl
.PHONY: picture
picture: $(FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.5 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > build/picture.log 2>&1 || { tail -n 20 build/picture.log; exit 1; }
