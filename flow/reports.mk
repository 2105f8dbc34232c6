# Pictures and the worst-path report of the block's final layout

ifndef PNR
include tools/tools.mk
endif

REPORTS_DIR := build/reports

# Floorplan picture
# It names every macro and is drawn 900 pixels wide, the width at which the README shows it. The pin groups come
# from the floorplan settings.
.PHONY: floorplan-picture

FLOORPLAN_DEF ?= $(FLOW_DIR)/6_final.def
FLOORPLAN_PNG ?= doc/floorplan.png
FLOORPLAN_PIN_GROUPS = $(shell printf 'source flow/settings.tcl\nputs [join [lmap group $$pin_groups \
    {join [concat [lrange $$group 0 1] [lindex $$group 2]]}] ";"]\n' | tclsh)

floorplan-picture: $(FLOORPLAN_DEF) flow/floorplan_picture.py
	@mkdir -p $(REPORTS_DIR)
	$(KLAYOUT) -zz -r flow/floorplan_picture.py -rd source_def=$< -rd lefs="$(GDS_LEFS)" \
	    -rd pin_groups="$(FLOORPLAN_PIN_GROUPS)" -rd picture_width=900 -rd target_png=$(FLOORPLAN_PNG) \
	    > $(REPORTS_DIR)/floorplan.log 2>&1 || { tail -n 20 $(REPORTS_DIR)/floorplan.log; exit 1; }
	@grep -h '^floorplan:' $(REPORTS_DIR)/floorplan.log

# Worst paths
# The five worst setup endpoints at SS and hold endpoints at FF of each mode, and the plan's four risk paths, on
# the final database with the sign-off run's parasitics. A report for the release record, since sign-off judges
# the slack. Each report ends with its worst slack against the sign-off figure in report.json, and the run fails
# when the two are more than 1 ps apart or the figure cannot be read.
WORST_PATHS_SIGNOFF ?= build/signoff/line_scheduler
WORST_PATHS_DIR := $(REPORTS_DIR)/worst_paths
WORST_PATHS_RUNS := $(foreach mode,func mbist shift capture,$(foreach corner,slow fast,\
    $(WORST_PATHS_DIR)/$(mode)_$(corner).rpt))

.PHONY: worst-paths worst-paths-cases

worst-paths: $(WORST_PATHS_RUNS)
	@cat $^ | tee $(WORST_PATHS_DIR)/worst_paths.txt

# Mode $(1) at corner $(2) against sign-off folder $(3), into report $(4) and log $(5)
define worst_paths_run
FLOW_RESULTS=$(dir $(4)) FLOW_THREADS=1 PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_REPORT=$(4) \
	    PATHS_ODB=$(FLOW_DIR)/6_final.odb PATHS_SIGNOFF=$(3) PATHS_TIMING_SCRIPT=$(SIGNOFF_TIMING_SCRIPT) \
	    $(PNR) scripts/worst_paths.tcl > $(5) 2>&1
endef

$(WORST_PATHS_DIR)/%.rpt: scripts/worst_paths.tcl $(SIGNOFF_TIMING_SCRIPT) $(WORST_PATHS_SIGNOFF)/report.json \
    $(FLOW_DIR)/6_final.odb constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc \
    constraints/capture.sdc constraints/common.sdc
	@mkdir -p $(WORST_PATHS_DIR)
	rm -f $@
	$(call worst_paths_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(WORST_PATHS_SIGNOFF),$@,\
	    $(WORST_PATHS_DIR)/$*.log) || { tail -n 20 $(WORST_PATHS_DIR)/$*.log; exit 1; }

# Bad inputs: copies of report.json with the setup figure of shift at SS 5 ps higher, and without the hold figure
# of func at FF. The first needs a full run, so its copy sits beside links to sign-off's libraries and parasitics.
WORST_PATHS_CASE_DIR := $(REPORTS_DIR)/cases/worst_paths
WORST_PATHS_MOVED := $(WORST_PATHS_CASE_DIR)/figure_moved
WORST_PATHS_MISSING := $(WORST_PATHS_CASE_DIR)/figure_missing

worst-paths-cases: scripts/worst_paths.tcl $(SIGNOFF_TIMING_SCRIPT) $(WORST_PATHS_SIGNOFF)/report.json \
    $(FLOW_DIR)/6_final.odb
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
