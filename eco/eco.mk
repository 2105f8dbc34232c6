# Release 1.2: the macro read bound, as a functional ECO on release 1.1's routed database

ifndef PNR
include tools/tools.mk
endif

.PHONY: eco-rtl eco-tb eco eco-gds eco-views eco-picture read-paths base-hashes base-unchanged base-unchanged-cases \
    worst-paths-cases

ECO_DIR := build/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_THREADS ?= 8

# The ECO starts from release 1.1's final database as the flow rebuilds it from rtl/.
ECO_START := $(FLOW_DIR)/6_final.odb

# Patched copies
# rtl/ and tb/ stay as release 1.1 has them, so that the flow still rebuilds its database. The copies take the
# patches, and the copy's file list names the copies.
eco-rtl: $(ECO_DIR)/rtl/files.f
eco-tb: $(ECO_DIR)/tb/line_scheduler_tb.sv

$(ECO_DIR)/rtl.sha256: FORCE
	$(call stage_stamp,true,$(sort $(wildcard rtl/*)) eco/rtl.patch)

$(ECO_DIR)/rtl/files.f: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_DIR)/rtl
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch
	sed -i 's|^rtl/|$(ECO_DIR)/rtl/|' $@

$(ECO_DIR)/tb.sha256: FORCE
	$(call stage_stamp,true,$(sort $(wildcard tb/*.sv tb/*.f tb/macros/*)) eco/tb.patch)

$(ECO_DIR)/tb/line_scheduler_tb.sv: $(ECO_DIR)/tb.sha256
	rm -rf $(ECO_DIR)/tb
	cp -r tb $(ECO_DIR)/tb
	patch -s -p1 -d $(ECO_DIR) < eco/tb.patch
	touch $@

# Read bounds of the patched netlist, by name, with their macro pins
$(ECO_FLOW_DIR)/patch.sha256: $(ECO_SYNTH_NETLIST) FORCE
	$(call stage_stamp,$(PNR) -version,$(ECO_SYNTH_NETLIST) flow/eco_query.tcl $(FLOW_COMMON))

$(ECO_FLOW_DIR)/patch.tsv: $(ECO_FLOW_DIR)/patch.sha256
	FLOW_RESULTS=$(ECO_FLOW_DIR) FLOW_THREADS=1 ECO_NETLIST=$(ECO_SYNTH_NETLIST) ECO_PATCH=$@ \
	    $(PNR) flow/eco_query.tcl > $(ECO_FLOW_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/patch.log; exit 1; }
	@grep -h '^eco_query:' $(ECO_FLOW_DIR)/patch.log

# Layout ECO
# The bound cells go into release 1.1's routed database and are routed; repair then runs in each mode's
# constraints in turn, and fill and the final database follow.
define eco_stage
	FLOW_RESULTS=$(ECO_FLOW_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(2) ECO_START=$(ECO_START) \
	    ECO_PATCH=$(ECO_FLOW_DIR)/patch.tsv ECO_ROUTE_SCRIPT=$(ECO_ROUTE_SCRIPT) \
	    ROUTED_REPAIR_SCRIPT=$(ROUTED_REPAIR_SCRIPT) ECO_MODE=$(3) ECO_FROM=$(4) \
	    $(PNR) $(1) > $(ECO_FLOW_DIR)/$(5).log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/$(5).log; exit 1; }
	@grep -h -E '^(eco|eco_repair_[a-z]+|6_final):' $(ECO_FLOW_DIR)/$(5).log || true
endef

eco: $(ECO_FLOW_DIR)/6_final.odb

$(ECO_FLOW_DIR)/eco_route.sha256: $(FLOW_DIR)/6_final.sha256 $(ECO_FLOW_DIR)/patch.sha256 FORCE
	$(call stage_stamp,echo threads $(ECO_THREADS),$(FLOW_DIR)/6_final.sha256 $(ECO_FLOW_DIR)/patch.sha256 \
	    flow/eco.tcl flow/eco_common.tcl $(ECO_ROUTE_SCRIPT) flow/post_cts.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/eco_route.odb: $(ECO_FLOW_DIR)/eco_route.sha256 $(ECO_START) $(ECO_FLOW_DIR)/patch.tsv
	$(call eco_stage,flow/eco.tcl,$(FLOW_SDC),,,eco_route)

# Repair in each mode, from the stage before

$(ECO_FLOW_DIR)/eco_repair_func.sha256: $(ECO_FLOW_DIR)/eco_route.sha256 FORCE
	$(call stage_stamp,echo threads $(ECO_THREADS),$< flow/eco_repair.tcl $(ROUTED_REPAIR_SCRIPT) flow/post_cts.tcl \
	    constraints/func.sdc constraints/common.sdc $(FLOW_COMMON))
$(ECO_FLOW_DIR)/eco_repair_mbist.sha256: $(ECO_FLOW_DIR)/eco_repair_func.sha256 FORCE
	$(call stage_stamp,echo threads $(ECO_THREADS),$< flow/eco_repair.tcl $(ROUTED_REPAIR_SCRIPT) flow/post_cts.tcl \
	    constraints/mbist.sdc constraints/common.sdc $(FLOW_COMMON))
$(ECO_FLOW_DIR)/eco_repair_shift.sha256: $(ECO_FLOW_DIR)/eco_repair_mbist.sha256 FORCE
	$(call stage_stamp,echo threads $(ECO_THREADS),$< flow/eco_repair.tcl $(ROUTED_REPAIR_SCRIPT) flow/post_cts.tcl \
	    constraints/shift.sdc constraints/common.sdc $(FLOW_COMMON))
$(ECO_FLOW_DIR)/eco_repair_capture.sha256: $(ECO_FLOW_DIR)/eco_repair_shift.sha256 FORCE
	$(call stage_stamp,echo threads $(ECO_THREADS),$< flow/eco_repair.tcl $(ROUTED_REPAIR_SCRIPT) flow/post_cts.tcl \
	    constraints/capture.sdc constraints/common.sdc $(FLOW_COMMON))

$(ECO_FLOW_DIR)/eco_repair_func.odb: $(ECO_FLOW_DIR)/eco_repair_func.sha256 $(ECO_FLOW_DIR)/eco_route.odb
	$(call eco_stage,flow/eco_repair.tcl,constraints/func.sdc,func,eco_route,eco_repair_func)
$(ECO_FLOW_DIR)/eco_repair_mbist.odb: $(ECO_FLOW_DIR)/eco_repair_mbist.sha256 $(ECO_FLOW_DIR)/eco_repair_func.odb
	$(call eco_stage,flow/eco_repair.tcl,constraints/mbist.sdc,mbist,eco_repair_func,eco_repair_mbist)
$(ECO_FLOW_DIR)/eco_repair_shift.odb: $(ECO_FLOW_DIR)/eco_repair_shift.sha256 $(ECO_FLOW_DIR)/eco_repair_mbist.odb
	$(call eco_stage,flow/eco_repair.tcl,constraints/shift.sdc,shift,eco_repair_mbist,eco_repair_shift)
$(ECO_FLOW_DIR)/eco_repair_capture.odb: $(ECO_FLOW_DIR)/eco_repair_capture.sha256 $(ECO_FLOW_DIR)/eco_repair_shift.odb
	$(call eco_stage,flow/eco_repair.tcl,constraints/capture.sdc,capture,eco_repair_shift,eco_repair_capture)

# Fill and the final database
$(ECO_FLOW_DIR)/6_final.sha256: $(ECO_FLOW_DIR)/eco_repair_capture.sha256 FORCE
	$(call stage_stamp,echo threads $(ECO_THREADS),$< flow/eco_finish.tcl flow/eco_common.tcl $(ECO_ROUTE_SCRIPT) \
	    flow/post_cts.tcl $(FLOW_SDC_FILES) $(FLOW_COMMON))

$(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/6_final.spef &: \
    $(ECO_FLOW_DIR)/6_final.sha256 $(ECO_FLOW_DIR)/eco_repair_capture.odb
	$(call eco_stage,flow/eco_finish.tcl,$(FLOW_SDC),,eco_repair_capture,6_final)

# GDS of the ECO, merged as the flow merges its own
eco-gds: $(ECO_FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/final.png

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd source_def=$< -rd target_gds=$@ \
	    -rd lyt=$(GDS_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd macros="$(GDS_MACROS)" > $(ECO_FLOW_DIR)/6_final.gds.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW_DIR)/6_final.gds.log; exit 1; }
	@grep -h '^gds:' $(ECO_FLOW_DIR)/6_final.gds.log

$(ECO_FLOW_DIR)/final.png: $(ECO_FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl \
	    > $(ECO_FLOW_DIR)/final.png.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/final.png.log; exit 1; }

# README pictures of the ECO's layout, the routed layout and the floorplan
eco-picture: $(ECO_FLOW_DIR)/6_final.def flow/picture.tcl eco-floorplan
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.5 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }

# Floorplan picture
# It names every macro and is drawn 900 pixels wide, the width at which the README shows it. The pin groups come
# from the floorplan settings.
.PHONY: eco-floorplan

FLOORPLAN_DEF ?= $(ECO_FLOW_DIR)/6_final.def
FLOORPLAN_PNG ?= doc/floorplan.png
FLOORPLAN_PIN_GROUPS = $(shell printf 'source flow/settings.tcl\nputs [join [lmap group $$pin_groups \
    {join [concat [lrange $$group 0 1] [lindex $$group 2]]}] ";"]\n' | tclsh)

eco-floorplan: $(FLOORPLAN_DEF) flow/floorplan_picture.py
	@mkdir -p $(ECO_DIR)
	$(KLAYOUT) -zz -r flow/floorplan_picture.py -rd source_def=$< -rd lefs="$(GDS_LEFS)" \
	    -rd pin_groups="$(FLOORPLAN_PIN_GROUPS)" -rd picture_width=900 -rd target_png=$(FLOORPLAN_PNG) \
	    > $(ECO_DIR)/floorplan.log 2>&1 || { tail -n 20 $(ECO_DIR)/floorplan.log; exit 1; }
	@grep -h '^floorplan:' $(ECO_DIR)/floorplan.log

# Hand-off views of the ECO, written by the flow's view steps from the ECO's database
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS_VARS := VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_FROM=$(ECO_FLOW_DIR)

eco-views: $(ECO_FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

# Read paths
# The worst setup and hold path through the macros' read pins of each kind, in func and mbist at both corners, on
# release 1.1's layout and on the ECO's. A report for the run record; sign-off judges the slack.
READ_PATHS_DIR := $(ECO_DIR)/read_paths
READ_PATHS_RUNS := $(foreach layout,before after,$(foreach mode,func mbist,$(foreach corner,slow fast,\
    $(READ_PATHS_DIR)/$(layout)_$(mode)_$(corner).rpt)))

read-paths: $(READ_PATHS_RUNS)
	@cat $^

read_paths_from = $(if $(filter before,$(1)),$(FLOW_DIR),$(ECO_FLOW_DIR))

$(READ_PATHS_DIR)/%.rpt: scripts/read_paths.tcl constraints/func.sdc constraints/mbist.sdc constraints/common.sdc \
    $(FLOW_DIR)/6_final.spef $(ECO_FLOW_DIR)/6_final.spef
	@mkdir -p $(READ_PATHS_DIR)
	rm -f $@ $@.paths
	FLOW_RESULTS=$(READ_PATHS_DIR) FLOW_THREADS=1 PATHS_MODE=$(word 2,$(subst _, ,$*)) \
	    PATHS_CORNER=$(word 3,$(subst _, ,$*)) PATHS_REPORT=$@ \
	    PATHS_ODB=$(call read_paths_from,$(word 1,$(subst _, ,$*)))/6_final.odb \
	    PATHS_SPEF=$(call read_paths_from,$(word 1,$(subst _, ,$*)))/6_final.spef \
	    $(PNR) scripts/read_paths.tcl > $(READ_PATHS_DIR)/$*.log 2>&1 || { tail -n 20 $(READ_PATHS_DIR)/$*.log; exit 1; }

# Worst paths
# The five worst setup endpoints at SS and hold endpoints at FF of each mode, and the plan's four risk paths, on
# the ECO's final database with the sign-off run's parasitics. A report for the release record, since sign-off
# judges the slack. Each report ends with its worst slack against the sign-off figure in report.json, and the run
# fails when the two are more than 1 ps apart or the figure cannot be read.
WORST_PATHS_SIGNOFF ?= build/signoff/line_scheduler_eco
WORST_PATHS_DIR := $(ECO_DIR)/worst_paths
WORST_PATHS_RUNS := $(foreach mode,func mbist shift capture,$(foreach corner,slow fast,\
    $(WORST_PATHS_DIR)/$(mode)_$(corner).rpt))

.PHONY: worst-paths

worst-paths: $(WORST_PATHS_RUNS)
	@cat $^ | tee $(WORST_PATHS_DIR)/worst_paths.txt

# Mode $(1) at corner $(2) against sign-off folder $(3), into report $(4) and log $(5)
define worst_paths_run
FLOW_RESULTS=$(dir $(4)) FLOW_THREADS=1 PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_REPORT=$(4) \
	    PATHS_ODB=$(ECO_FLOW_DIR)/6_final.odb PATHS_SIGNOFF=$(3) PATHS_TIMING_SCRIPT=$(SIGNOFF_TIMING_SCRIPT) \
	    $(PNR) scripts/worst_paths.tcl > $(5) 2>&1
endef

$(WORST_PATHS_DIR)/%.rpt: scripts/worst_paths.tcl $(SIGNOFF_TIMING_SCRIPT) $(WORST_PATHS_SIGNOFF)/report.json \
    $(ECO_FLOW_DIR)/6_final.odb constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc \
    constraints/capture.sdc constraints/common.sdc
	@mkdir -p $(WORST_PATHS_DIR)
	rm -f $@
	$(call worst_paths_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(WORST_PATHS_SIGNOFF),$@,\
	    $(WORST_PATHS_DIR)/$*.log) || { tail -n 20 $(WORST_PATHS_DIR)/$*.log; exit 1; }

# Bad inputs: copies of report.json with the setup figure of shift at SS 5 ps higher, and without the hold figure
# of func at FF. The first needs a full run, so its copy sits beside links to sign-off's libraries and parasitics.
WORST_PATHS_CASE_DIR := $(ECO_DIR)/cases/worst_paths
WORST_PATHS_MOVED := $(WORST_PATHS_CASE_DIR)/figure_moved
WORST_PATHS_MISSING := $(WORST_PATHS_CASE_DIR)/figure_missing

worst-paths-cases: scripts/worst_paths.tcl $(SIGNOFF_TIMING_SCRIPT) $(WORST_PATHS_SIGNOFF)/report.json \
    $(ECO_FLOW_DIR)/6_final.odb
	rm -rf $(WORST_PATHS_CASE_DIR)
	mkdir -p $(WORST_PATHS_MOVED) $(WORST_PATHS_MISSING)
	ln -s $(abspath $(WORST_PATHS_SIGNOFF))/liberty $(abspath $(WORST_PATHS_SIGNOFF))/parasitics $(WORST_PATHS_MOVED)/
	python3 tests/cases/signoff_figure.py $(WORST_PATHS_SIGNOFF)/report.json $(WORST_PATHS_MOVED)/report.json \
	    setup_slack_shift_SS_ns 5
	! $(call worst_paths_run,shift,slow,$(WORST_PATHS_MOVED),$(WORST_PATHS_MOVED)/shift_slow.rpt,\
	    $(WORST_PATHS_MOVED)/shift_slow.log)
	grep 'worst_paths: worst setup slack in shift at slow is -[45]\.[0-9]* ps from sign-off' \
	    $(WORST_PATHS_MOVED)/shift_slow.log
	python3 tests/cases/signoff_figure.py $(WORST_PATHS_SIGNOFF)/report.json $(WORST_PATHS_MISSING)/report.json \
	    hold_slack_func_FF_ns remove
	! $(call worst_paths_run,func,fast,$(WORST_PATHS_MISSING),$(WORST_PATHS_MISSING)/func_fast.rpt,\
	    $(WORST_PATHS_MISSING)/func_fast.log)
	grep 'worst_paths: the sign-off report gives no single figure hold_slack_func_FF_ns' \
	    $(WORST_PATHS_MISSING)/func_fast.log
	@echo "worst-paths-cases: the moved and the missing sign-off figure were rejected"

# Release 1.1's database, rebuilt
# The flow must still give release 1.1's layout from rtl/. Its DEF, GDS and netlist are compared with the hashes
# of release 1.1's run, which base-hashes wrote from that run's build.
BASE_HASHES := eco/release_1_1.sha256
BASE_FILES := $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v

base-hashes: $(BASE_FILES)
	sha256sum $(BASE_FILES) > $(BASE_HASHES)

base-unchanged: $(BASE_FILES)
	sha256sum --check --strict $(BASE_HASHES)

# Bad input: the DEF with the first placed cell moved
BASE_CASE_DIR := $(ECO_DIR)/cases/base_moved_cell

base-unchanged-cases: $(BASE_FILES)
	rm -rf $(BASE_CASE_DIR)
	mkdir -p $(BASE_CASE_DIR)/$(FLOW_DIR)
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(FLOW_DIR)/6_final.def > $(BASE_CASE_DIR)/$(FLOW_DIR)/6_final.def
	! cmp -s $(FLOW_DIR)/6_final.def $(BASE_CASE_DIR)/$(FLOW_DIR)/6_final.def
	cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(BASE_CASE_DIR)/$(FLOW_DIR)/
	! (cd $(BASE_CASE_DIR) && sha256sum --check --strict $(CURDIR)/$(BASE_HASHES))
	@echo "base-unchanged-cases: the moved cell was rejected"
