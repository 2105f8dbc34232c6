# Layout stages: make floorplan, place, ci-place, check-floorplan, check-floorplan-cases, bumps

ifndef PNR
include tools/tools.mk
endif

.PHONY: floorplan place ci-place bumps check-floorplan check-floorplan-cases FORCE

FLOW_DIR := build/flow
FLOW_NETLIST ?= build/synth/line_scheduler.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SDC_FILES ?= $(FLOW_SDC) constraints/common.sdc
FLOW_THREADS ?= 4
PLACE_THREADS ?= 8
OPENROAD ?= openroad
FLOW_COMMON := flow/settings.tcl flow/common.tcl

# A stamp holds the hashes of a stage's inputs, settings and upstream stamp, and is rewritten only when they
# change, so a stage is redone when content changes and not when dates do.
define stage_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(3) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -n 20 $(FLOW_DIR)/$(2).log; exit 1; }
	@grep -h -E '^(floorplan|scan|ci|3_[a-z0-9_]*):' $(FLOW_DIR)/$(2).log || true
endef

floorplan: $(FLOW_DIR)/1_floorplan.odb

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/place.png

# Floorplan
$(FLOW_DIR)/1_floorplan.sha256: FORCE $(FLOW_NETLIST)
	$(call stage_stamp,$(PNR) -version; echo threads $(FLOW_THREADS),$(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_COMMON))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.sha256
	$(call run_stage,flow/floorplan.tcl,1_floorplan,$(FLOW_THREADS))

# Bump feed points, a generated file that is committed
bumps: $(FLOW_DIR)/1_floorplan.odb flow/bumps.tcl
	FLOW_RESULTS=$(FLOW_DIR) BUMPS_TOML=signoff/bumps.toml $(PNR) flow/bumps.tcl > $(FLOW_DIR)/bumps.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/bumps.log; exit 1; }

# Scan flops
$(FLOW_DIR)/2_scan.sha256: $(FLOW_DIR)/1_floorplan.sha256 FORCE
	$(call stage_stamp,echo threads $(FLOW_THREADS),$< flow/scan.tcl $(FLOW_COMMON))

$(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/2_scan.def &: $(FLOW_DIR)/2_scan.sha256 $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,flow/scan.tcl,2_scan,$(FLOW_THREADS))

# First global placement
$(FLOW_DIR)/3_1_place_global.sha256: $(FLOW_DIR)/2_scan.sha256 FORCE
	$(call stage_stamp,echo threads $(PLACE_THREADS),$< flow/place_global.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(FLOW_DIR)/3_1_place_global.odb $(FLOW_DIR)/3_1_place_global.def &: $(FLOW_DIR)/3_1_place_global.sha256 \
    $(FLOW_DIR)/2_scan.odb
	$(call run_stage,flow/place_global.tcl,3_1_place_global,$(PLACE_THREADS))

# Scan chains
$(FLOW_DIR)/3_2_place_stitch.sha256: $(FLOW_DIR)/3_1_place_global.sha256 FORCE
	$(call stage_stamp,echo threads $(FLOW_THREADS),$< flow/scan_stitch.tcl $(FLOW_COMMON))

$(FLOW_DIR)/3_2_place_stitch.odb $(FLOW_DIR)/3_2_place_stitch.def $(FLOW_DIR)/scan_chains.txt &: \
    $(FLOW_DIR)/3_2_place_stitch.sha256 $(FLOW_DIR)/3_1_place_global.odb
	$(call run_stage,flow/scan_stitch.tcl,3_2_place_stitch,$(FLOW_THREADS))

# Repair
$(FLOW_DIR)/3_3_place_repair.sha256: $(FLOW_DIR)/3_2_place_stitch.sha256 FORCE
	$(call stage_stamp,echo threads $(PLACE_THREADS),$< flow/place_repair.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(FLOW_DIR)/3_3_place_repair.odb $(FLOW_DIR)/3_3_place_repair.def &: $(FLOW_DIR)/3_3_place_repair.sha256 \
    $(FLOW_DIR)/3_2_place_stitch.odb
	$(call run_stage,flow/place_repair.tcl,3_3_place_repair,$(PLACE_THREADS))

# Detailed placement
$(FLOW_DIR)/3_place.sha256: $(FLOW_DIR)/3_3_place_repair.sha256 FORCE
	$(call stage_stamp,echo threads $(FLOW_THREADS),$< flow/place_detail.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.sha256 \
    $(FLOW_DIR)/3_3_place_repair.odb
	$(call run_stage,flow/place_detail.tcl,3_place,$(FLOW_THREADS))

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl \
	    > $(FLOW_DIR)/place.png.log 2>&1 || { tail -n 20 $(FLOW_DIR)/place.png.log; exit 1; }

# Synthesis through global placement, with the checks of constraints, macros and supplies
ci-place: $(FLOW_DIR)/ci_place.pass

$(FLOW_DIR)/ci_place.pass: $(FLOW_DIR)/3_2_place_stitch.odb flow/ci_checks.tcl
	rm -f $@
	$(call run_stage,flow/ci_checks.tcl,ci_place,$(FLOW_THREADS))
	cp $(FLOW_DIR)/3_2_place_stitch.sha256 $@

# Floorplan and scan targets on the placed design
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_BUMPS ?= signoff/bumps.toml

define check_floorplan
	CHECK_DEF=$(1) CHECK_SETTINGS=$(2) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_BUMPS=$(CHECK_BUMPS) \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v -E '^\[INFO|^read |^wrote '
endef

check-floorplan: $(CHECK_DEF)
	set -o pipefail; $(call check_floorplan,$(CHECK_DEF),$(CHECK_SETTINGS))

# Each case is a bad input that the check must reject: a placed design with one port moved to the wrong edge,
# and settings that let signals route on M8.
check-floorplan-cases: $(CHECK_DEF)
	mkdir -p build/flow/cases
	FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) CASE_DEF=$(CHECK_DEF) CASE_OUT=build/flow/cases/pin_moved.def \
	    $(PNR) tests/cases/floorplan_pin_moved.tcl > build/flow/cases/pin_moved.log 2>&1
	set -o pipefail; ! $(call check_floorplan,build/flow/cases/pin_moved.def,$(CHECK_SETTINGS)) \
	    | tee build/flow/cases/pin_moved.out
	grep -q '^MISS pin .*req_valid' build/flow/cases/pin_moved.out
	set -o pipefail; ! $(call check_floorplan,$(CHECK_DEF),tests/cases/floorplan_signal_m8.tcl) \
	    | tee build/flow/cases/signal_m8.out
	grep -q '^MISS routing .*signal_layers M2-M8' build/flow/cases/signal_m8.out
	@echo "check-floorplan-cases: both bad inputs were rejected"

FORCE:
