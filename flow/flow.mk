# Layout stages from the floorplan to GDS

ifndef PNR
include tools/tools.mk
endif

.PHONY: floorplan place cts route gds ci-place bumps check-floorplan check-floorplan-cases FORCE

FLOW_DIR := build/flow
FLOW_NETLIST ?= build/synth/line_scheduler.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SDC_FILES ?= $(FLOW_SDC) constraints/common.sdc
FLOW_THREADS ?= 4
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 8
OPENROAD ?= openroad
# A speed grade's settings file, read after flow/settings.tcl; empty for the 800 MHz block
FLOW_GRADE_SETTINGS ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_GRADE_SETTINGS)

# A stamp holds the hashes of a stage's inputs, settings and upstream stamp, and is rewritten only when they
# change, so a stage is redone when content changes and not when dates do. The new hashes go to a file of the
# shell's own, since CI's two parts stamp the grade's RTL copy at the same time.
define stage_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { $(1); sha256sum $(2); } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define run_stage
	FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(3) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	    FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS) ROUTED_REPAIR_SCRIPT=$(ROUTED_REPAIR_SCRIPT) CLOCK_TREE_SCRIPT=$(CLOCK_TREE_SCRIPT) $(PNR) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -n 20 $(FLOW_DIR)/$(2).log; exit 1; }
	@grep -h -E '^(floorplan|scan|ci|cts|[3-6]_[a-z0-9_]*):' $(FLOW_DIR)/$(2).log || true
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

# Clock tree
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_1_cts.sha256: $(FLOW_DIR)/3_place.sha256 FORCE
	$(call stage_stamp,echo threads $(ROUTE_THREADS),$< flow/cts.tcl $(CLOCK_TREE_SCRIPT) flow/scan_restitch.tcl \
	    flow/post_cts.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/4_1_cts.def $(FLOW_DIR)/4_1_cts.scan_chains.txt &: $(FLOW_DIR)/4_1_cts.sha256 \
    $(FLOW_DIR)/3_place.odb
	$(call run_stage,flow/cts.tcl,4_1_cts,$(ROUTE_THREADS))

# Repair on the tree
$(FLOW_DIR)/4_cts.sha256: $(FLOW_DIR)/4_1_cts.sha256 FORCE
	$(call stage_stamp,echo threads $(ROUTE_THREADS),$< flow/cts_repair.tcl flow/post_cts.tcl $(FLOW_SDC_FILES) \
	    $(FLOW_COMMON))

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.sha256 $(FLOW_DIR)/4_1_cts.odb
	$(call run_stage,flow/cts_repair.tcl,4_cts,$(ROUTE_THREADS))

# Global route
route: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/5_1_grt.sha256: $(FLOW_DIR)/4_cts.sha256 FORCE
	$(call stage_stamp,echo threads $(ROUTE_THREADS),$< flow/route_global.tcl flow/post_cts.tcl $(FLOW_SDC_FILES) \
	    $(FLOW_COMMON))

$(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_1_grt.def &: $(FLOW_DIR)/5_1_grt.sha256 $(FLOW_DIR)/4_cts.odb
	$(call run_stage,flow/route_global.tcl,5_1_grt,$(ROUTE_THREADS))

# Detailed route
$(FLOW_DIR)/5_2_route.sha256: $(FLOW_DIR)/5_1_grt.sha256 FORCE
	$(call stage_stamp,echo threads $(ROUTE_THREADS),$< flow/route_detail.tcl $(FLOW_COMMON))

$(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.def &: $(FLOW_DIR)/5_2_route.sha256 $(FLOW_DIR)/5_1_grt.odb
	$(call run_stage,flow/route_detail.tcl,5_2_route,$(ROUTE_THREADS))

# Repair on the extracted routed design
$(FLOW_DIR)/5_3_repair.sha256: $(FLOW_DIR)/5_2_route.sha256 FORCE
	$(call stage_stamp,echo threads $(ROUTE_THREADS),$< flow/route_repair.tcl $(ROUTED_REPAIR_SCRIPT) \
	    flow/post_cts.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(FLOW_DIR)/5_3_repair.odb $(FLOW_DIR)/5_3_repair.def &: $(FLOW_DIR)/5_3_repair.sha256 $(FLOW_DIR)/5_2_route.odb
	$(call run_stage,flow/route_repair.tcl,5_3_repair,$(ROUTE_THREADS))

# Fill, final database and extracted timing
$(FLOW_DIR)/6_final.sha256: $(FLOW_DIR)/5_3_repair.sha256 FORCE
	$(call stage_stamp,echo threads $(ROUTE_THREADS),$< flow/route_finish.tcl flow/post_cts.tcl $(FLOW_SDC_FILES) \
	    $(FLOW_COMMON))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: \
    $(FLOW_DIR)/6_final.sha256 $(FLOW_DIR)/5_3_repair.odb
	$(call run_stage,flow/route_finish.tcl,6_final,$(ROUTE_THREADS))

# GDS
# The kit's views are named from the flow's own settings, so that the list of flavours and macros stands once.
KLAYOUT ?= klayout
flow_setting = $(shell printf 'source flow/settings.tcl\nputs [join $$%s]\n' $(1) | tclsh)
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_MACROS = $(call flow_setting,macro_masters)
GDS_LEFS = $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(call flow_setting,vt_tags),$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(foreach macro,$(GDS_MACROS),$(GDS_PLATFORM)/lef/$(macro).lef)
GDS_CELLS = $(foreach tag,$(call flow_setting,vt_tags),$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/final.png

$(FLOW_DIR)/6_final.gds.sha256: $(FLOW_DIR)/6_final.sha256 FORCE
	$(call stage_stamp,$(KLAYOUT) -v,$< flow/gds.py $(GDS_PLATFORM)/KLayout/asap7.lyt $(GDS_LEFS) $(GDS_CELLS))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.gds.sha256 $(FLOW_DIR)/6_final.def
	$(KLAYOUT) -zz -r flow/gds.py -rd source_def=$(FLOW_DIR)/6_final.def -rd target_gds=$@ \
	    -rd lyt=$(GDS_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd macros="$(GDS_MACROS)" > $(FLOW_DIR)/6_final.gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/6_final.gds.log; exit 1; }
	@grep -h '^gds:' $(FLOW_DIR)/6_final.gds.log

$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl \
	    > $(FLOW_DIR)/final.png.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final.png.log; exit 1; }

# Synthesis through global placement, with the checks of constraints, macros and supplies
ci-place: $(FLOW_DIR)/ci_place.pass

$(FLOW_DIR)/ci_place.pass: $(FLOW_DIR)/3_2_place_stitch.odb flow/ci_checks.tcl
	rm -f $@
	$(call run_stage,flow/ci_checks.tcl,ci_place,$(FLOW_THREADS))
	cp $(FLOW_DIR)/3_2_place_stitch.sha256 $@

# Floorplan and scan targets on the placed design
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_SETTINGS ?= flow/settings.tcl
# The clock tree stage stitches the chains again, so a design from 4_1_cts on is checked against its own list.
CHECK_CHAINS ?= $(FLOW_DIR)/$(if $(filter 1_% 2_% 3_%,$(notdir $(CHECK_DEF))),scan_chains.txt,4_1_cts.scan_chains.txt)
CHECK_BUMPS ?= signoff/bumps.toml

define check_floorplan
	CHECK_DEF=$(1) CHECK_SETTINGS=$(2) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_BUMPS=$(CHECK_BUMPS) \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v -E '^\[INFO|^read |^wrote '
endef

check-floorplan: $(CHECK_DEF)
	set -o pipefail; $(call check_floorplan,$(CHECK_DEF),$(CHECK_SETTINGS))

# Each case is a bad input that the check must reject: a placed design with one port moved to the wrong edge,
# and settings that let signals route on M8.
FLOORPLAN_CASE_DIR ?= build/flow/cases

check-floorplan-cases: $(CHECK_DEF)
	mkdir -p $(FLOORPLAN_CASE_DIR)
	FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) CASE_DEF=$(CHECK_DEF) \
	    CASE_OUT=$(FLOORPLAN_CASE_DIR)/pin_moved.def $(PNR) tests/cases/floorplan_pin_moved.tcl \
	    > $(FLOORPLAN_CASE_DIR)/pin_moved.log 2>&1
	set -o pipefail; ! $(call check_floorplan,$(FLOORPLAN_CASE_DIR)/pin_moved.def,$(CHECK_SETTINGS)) \
	    | tee $(FLOORPLAN_CASE_DIR)/pin_moved.out
	grep -q '^MISS pin .*req_valid' $(FLOORPLAN_CASE_DIR)/pin_moved.out
	set -o pipefail; ! $(call check_floorplan,$(CHECK_DEF),tests/cases/floorplan_signal_m8.tcl) \
	    | tee $(FLOORPLAN_CASE_DIR)/signal_m8.out
	grep -q '^MISS routing .*signal_layers M2-M8' $(FLOORPLAN_CASE_DIR)/signal_m8.out
	@echo "check-floorplan-cases: both bad inputs were rejected"

FORCE:
