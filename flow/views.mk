# Hand-off views, and the checks of views and cells

ifndef PNR
include tools/tools.mk
endif

.PHONY: views check-views check-views-cases check-cells check-cells-cases

FLOW_DIR ?= build/flow
VIEWS_DESIGN := line_scheduler

# Views
# The routed database, its parasitics and the GDS, from the flow unless given
VIEWS_DIR := build/views
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_ODB ?= $(VIEWS_FROM)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_FROM)/6_final.spef
VIEWS_GDS ?= $(VIEWS_FROM)/6_final.gds
VIEWS_CORNERS ?= slow fast
VIEWS_MODES ?= func shift mbist capture
VIEWS_THREADS ?= 4
VIEWS_SCRIPTS := flow/views.tcl flow/settings.tcl flow/common.tcl $(FLOW_GRADE_SETTINGS)

# A speed grade keeps the views constraints of every mode in a folder of its own, and lists the files of its own
# that they read in VIEWS_MODE_FILES.
VIEWS_SDC_DIR ?= constraints
VIEWS_SDC ?= $(VIEWS_SDC_DIR)/views.sdc
VIEWS_MODE_FILES ?=
VIEWS_CONSTRAINTS := $(VIEWS_SDC) $(foreach mode,shift mbist capture,$(VIEWS_SDC_DIR)/views_$(mode).sdc) \
    constraints/views.sdc constraints/views_shift.sdc constraints/views_mbist.sdc constraints/views_capture.sdc \
    constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc constraints/capture.sdc constraints/common.sdc \
    $(VIEWS_MODE_FILES)

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.gds .lef .v .pg.v .spef \
    $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

# Constraints that write each mode's SDC
views_mode_sdc = $(if $(filter func,$(1)),$(VIEWS_SDC),$(VIEWS_SDC_DIR)/views_$(1).sdc)

# Step, log name, constraints, corner, mode
define run_views
	@mkdir -p $(VIEWS_DIR)
	FLOW_RESULTS=$(VIEWS_DIR) FLOW_THREADS=$(VIEWS_THREADS) FLOW_SDC=$(3) FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS) \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_STEP=$(1) VIEWS_CORNER=$(4) \
	    VIEWS_MODE=$(5) $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(2).log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/$(2).log
endef

views: $(VIEWS_DIR)/views.pass

$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN).pg.v &: $(VIEWS_ODB) \
    $(VIEWS_SCRIPTS)
	$(call run_views,layout,layout,,,)

# Each corner's model and each mode's SDC are written by a process of their own.
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS) $(VIEWS_CONSTRAINTS)
	$(call run_views,timing,timing_$*,$(VIEWS_SDC),$*,)

# The slack file holds the writing session's WNS, which the read-back must reproduce.
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc $(VIEWS_DIR)/sdc_%.slack: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS) \
    $(VIEWS_CONSTRAINTS)
	$(call run_views,constraints,constraints_$*,$(call views_mode_sdc,$*),slow,$*)

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc_$(mode).slack)

# Every view is read back in a fresh session, so a view that does not load fails the target.
VIEWS_CHECKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check_$(corner).pass) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/check_sdc_$(mode).pass) $(VIEWS_DIR)/check_lef.pass \
    $(VIEWS_DIR)/check_netlist.pass

$(VIEWS_DIR)/check_lef.pass: $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_ODB) $(VIEWS_SCRIPTS)
	rm -f $@
	$(call run_views,check-lef,check_lef,,,)
	touch $@

$(VIEWS_DIR)/check_netlist.pass: $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN).pg.v \
    $(VIEWS_DIR)/$(VIEWS_DESIGN).spef $(VIEWS_SCRIPTS)
	rm -f $@
	$(call run_views,check-netlist,check_netlist,,,)
	touch $@

$(VIEWS_DIR)/check_sdc_%.pass: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc $(VIEWS_DIR)/sdc_%.slack \
    $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN).spef $(VIEWS_SCRIPTS)
	rm -f $@
	$(call run_views,check-constraints,check_sdc_$*,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.sdc,,$*)
	touch $@

$(VIEWS_DIR)/check_%.pass: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_slow.lib \
    $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_SCRIPTS)
	rm -f $@
	$(call run_views,check-abstract,check_$*,,$*,)
	touch $@

$(VIEWS_DIR)/views.pass: $(VIEWS_FILES) $(VIEWS_CHECKS)
	set -o pipefail; cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | tee views.pass

# Liberty check
# Each corner's model in a wrapper against the routed block, both timed with the functional SDC
LIBERTY_DIR ?= $(VIEWS_DIR)/liberty
LIBERTY_SDC ?= $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc
LIBERTY_SETTINGS ?= flow/settings.tcl

# Step, corner, model and figures; the log goes beside the figures.
define check_liberty
	@mkdir -p $(dir $(4))
	CHECK_STEP=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(3) CHECK_OUT=$(4) CHECK_DIR=$(dir $(4)) \
	    CHECK_SETTINGS=$(LIBERTY_SETTINGS) CHECK_VIEWS=$(VIEWS_DIR) CHECK_SDC=$(LIBERTY_SDC) \
	    $(PNR) scripts/check_liberty.tcl > $(basename $(4)).log 2>&1 \
	    || { grep -h -E '^(MISS|Error)' $(basename $(4)).log || tail -n 20 $(basename $(4)).log; exit 1; }
	@grep -h '^liberty:' $(basename $(4)).log
endef

# Corner, the block's and the model's figures and the report, with the log beside the report
define compare_liberty
	CHECK_STEP=compare CHECK_CORNER=$(1) CHECK_BLOCK=$(2) CHECK_MODEL_FIGURES=$(3) CHECK_REPORT=$(4) \
	    CHECK_SDC=$(LIBERTY_SDC) $(PNR) scripts/check_liberty.tcl 2>&1 | grep -v '$(PNR_BANNER)' \
	    | tee $(basename $(4)).log
endef

check-views: $(foreach corner,$(VIEWS_CORNERS),$(LIBERTY_DIR)/liberty_$(corner).pass)

.SECONDARY: $(foreach side,block model,$(foreach corner,$(VIEWS_CORNERS),$(LIBERTY_DIR)/$(side)_$(corner).figures))

$(LIBERTY_DIR)/block_%.figures: $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN).spef $(LIBERTY_SDC) \
    scripts/check_liberty.tcl $(LIBERTY_SETTINGS)
	$(call check_liberty,block,$*,,$@)

$(LIBERTY_DIR)/model_%.figures: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib $(LIBERTY_SDC) scripts/check_liberty.tcl
	$(call check_liberty,model,$*,$<,$@)

$(LIBERTY_DIR)/liberty_%.pass: $(LIBERTY_DIR)/block_%.figures $(LIBERTY_DIR)/model_%.figures
	rm -f $@
	set -o pipefail; $(call compare_liberty,$*,$<,$(word 2,$^),$(LIBERTY_DIR)/liberty_$*.rpt)
	touch $@

# Bad inputs that the checks must reject: the slow model with the setup arc of req_valid raised by 150 ps, and
# abstracts with the pin cmd_credit removed or moved north by 1 um, or with the outline 0.54 um too high.
VIEWS_CASE_DIR ?= build/checks/views_cases
VIEWS_CASE_MODEL = $(VIEWS_CASE_DIR)/model_slow.figures
VIEWS_CASE_RPT = $(VIEWS_CASE_DIR)/liberty_slow.rpt

define views_arc_edit
/^    pin\("/ { pin = ($$0 ~ /pin\("req_valid"\)/); arc = 0 }
pin && /timing_type : / { arc = ($$0 ~ /timing_type : setup_rising;/) }
arc && /values\(/ { table = 1 }
table {
    rest = $$0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 150)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $$0 = line rest
    if ($$0 ~ /\);/) { table = 0 }
}
{ print }
endef
export views_arc_edit

# Edits of the abstract, and the case name with its edit
views_pin_removed = /^  PIN cmd_credit$$/ { skip = 1 } !skip { print } /^  END cmd_credit$$/ { skip = 0 }
views_pin_moved = /^  PIN cmd_credit$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = 0 } { print }
views_outline = /^  SIZE / { $$4 += 0.54 } { print }

define views_lef_case
	mkdir -p $(VIEWS_CASE_DIR)/$(1)
	awk '$(2)' $(VIEWS_DIR)/$(VIEWS_DESIGN).lef > $(VIEWS_CASE_DIR)/$(1)/$(VIEWS_DESIGN).lef
	! cmp -s $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_CASE_DIR)/$(1)/$(VIEWS_DESIGN).lef
	! FLOW_RESULTS=$(VIEWS_CASE_DIR)/$(1) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_CASE_DIR)/$(1) \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_STEP=check-lef $(PNR) flow/views.tcl > $(VIEWS_CASE_DIR)/$(1)/check_lef.log 2>&1
	grep -h '^Error' $(VIEWS_CASE_DIR)/$(1)/check_lef.log
endef

check-views-cases: $(VIEWS_DIR)/$(VIEWS_DESIGN)_slow.lib $(VIEWS_DIR)/$(VIEWS_DESIGN).lef \
    $(LIBERTY_DIR)/block_slow.figures $(VIEWS_ODB)
	mkdir -p $(VIEWS_CASE_DIR)
	awk "$$views_arc_edit" $< > $(VIEWS_CASE_DIR)/arc_edited_slow.lib
	! cmp -s $< $(VIEWS_CASE_DIR)/arc_edited_slow.lib
	$(call check_liberty,model,slow,$(VIEWS_CASE_DIR)/arc_edited_slow.lib,$(VIEWS_CASE_MODEL))
	set -o pipefail; ! $(call compare_liberty,slow,$(LIBERTY_DIR)/block_slow.figures,$(VIEWS_CASE_MODEL),$(VIEWS_CASE_RPT))
	grep -q '^MISS liberty slow: .* [1-9][0-9]* past 10 ps' $(basename $(VIEWS_CASE_RPT)).log
	grep -q '^  req_valid setup (clk) differs' $(basename $(VIEWS_CASE_RPT)).log
	$(call views_lef_case,pin_removed,$(views_pin_removed))
	grep -q 'cmd_credit is missing' $(VIEWS_CASE_DIR)/pin_removed/check_lef.log
	$(call views_lef_case,pin_moved,$(views_pin_moved))
	grep -q 'cmd_credit is INPUT SIGNAL .* in the abstract' $(VIEWS_CASE_DIR)/pin_moved/check_lef.log
	$(call views_lef_case,outline,$(views_outline))
	grep -q 'the abstract is .* um, the routed die' $(VIEWS_CASE_DIR)/outline/check_lef.log
	@echo "check-views-cases: the edited model and all three abstracts were rejected"

# Cell checks
# SLVT share on the final design, utilization on the placed and the final design
CELLS_DEF ?= $(FLOW_DIR)/6_final.def
UTILIZATION_DEFS ?= $(FLOW_DIR)/3_place.def $(CELLS_DEF)
CELLS_SETTINGS ?= flow/settings.tcl
CELLS_CASE_DIR ?= build/checks/cases

define check_cell_share
	CHECK_DEF=$(1) CHECK_SETTINGS=$(CELLS_SETTINGS) $(PNR) scripts/check_cell_share.tcl 2>&1 \
	    | grep -v -E '^\[INFO|^read |^wrote |$(PNR_BANNER)'
endef

define check_loads
	CHECK_DEF=$(1) CHECK_SETTINGS=$(CELLS_SETTINGS) $(PNR) scripts/check_loads.tcl 2>&1 \
	    | grep -v -E '^\[INFO|^read |^wrote |$(PNR_BANNER)'
endef

define check_utilization
	CHECK_DEF=$(1) CHECK_SETTINGS=$(2) $(PNR) scripts/check_utilization.tcl 2>&1 \
	    | grep -v -E '^\[INFO|^read |^wrote |$(PNR_BANNER)'
endef

check-cells: $(CELLS_DEF) $(UTILIZATION_DEFS)
	set -o pipefail; $(call check_cell_share,$(CELLS_DEF))
	set -o pipefail; $(call check_loads,$(CELLS_DEF))
	set -o pipefail; for def in $(UTILIZATION_DEFS); do $(call check_utilization,$$def,$(CELLS_SETTINGS)) || exit 1; done

# Each case is a bad input that a check must reject: the final design with a third of its cells moved to SLVT,
# a design without components, the final design with a tie cell's output cut, the placed design with buffers
# added past the utilization bound, and a design without rows.
check-cells-cases: $(CELLS_DEF) $(firstword $(UTILIZATION_DEFS))
	mkdir -p $(CELLS_CASE_DIR)
	CASE_DEF=$(CELLS_DEF) CASE_OUT=$(CELLS_CASE_DIR)/slvt_third.def $(PNR) tests/cases/cells_slvt_third.tcl \
	    > $(CELLS_CASE_DIR)/slvt_third.log 2>&1 || { tail -n 20 $(CELLS_CASE_DIR)/slvt_third.log; exit 1; }
	set -o pipefail; ! $(call check_cell_share,$(CELLS_CASE_DIR)/slvt_third.def) | tee $(CELLS_CASE_DIR)/slvt_third.out
	grep -q '^MISS cell_share SLVT' $(CELLS_CASE_DIR)/slvt_third.out
	set -o pipefail; ! $(call check_cell_share,tests/cases/cells_no_components.def) \
	    | tee $(CELLS_CASE_DIR)/no_components.out
	grep -q '^MISS cell_share .*no standard cells' $(CELLS_CASE_DIR)/no_components.out
	CASE_DEF=$(CELLS_DEF) CASE_OUT=$(CELLS_CASE_DIR)/tie_cut.def $(PNR) tests/cases/loads_tie_cut.tcl \
	    > $(CELLS_CASE_DIR)/tie_cut.log 2>&1 || { tail -n 20 $(CELLS_CASE_DIR)/tie_cut.log; exit 1; }
	set -o pipefail; ! $(call check_loads,$(CELLS_CASE_DIR)/tie_cut.def) | tee $(CELLS_CASE_DIR)/tie_cut.out
	grep -q '^MISS loads 1 of ' $(CELLS_CASE_DIR)/tie_cut.out
	CASE_DEF=$(firstword $(UTILIZATION_DEFS)) CASE_OUT=$(CELLS_CASE_DIR)/over_bound.def \
	    $(PNR) tests/cases/utilization_over_bound.tcl > $(CELLS_CASE_DIR)/over_bound.log 2>&1 \
	    || { tail -n 20 $(CELLS_CASE_DIR)/over_bound.log; exit 1; }
	set -o pipefail; ! $(call check_utilization,$(CELLS_CASE_DIR)/over_bound.def,$(CELLS_SETTINGS)) \
	    | tee $(CELLS_CASE_DIR)/over_bound.out
	grep -q '^MISS utilization .*above the bound' $(CELLS_CASE_DIR)/over_bound.out
	set -o pipefail; ! $(call check_utilization,tests/cases/utilization_no_rows.def,$(CELLS_SETTINGS)) \
	    | tee $(CELLS_CASE_DIR)/no_rows.out
	grep -q '^MISS utilization .*no rows' $(CELLS_CASE_DIR)/no_rows.out
	@echo "check-cells-cases: all five bad inputs were rejected"

# Test-mode paths
# The worst path of each class that test mode opens, in scan capture and scan shift at both corners, on the
# routed design. A report for the run records, not a check: sign-off judges the slack.
PATHS_DIR ?= build/checks/test_paths
PATHS_ODB ?= $(FLOW_DIR)/6_final.odb
PATHS_SPEF ?= $(FLOW_DIR)/6_final.spef
PATHS_RUNS := $(foreach mode,capture shift,$(foreach corner,slow fast,$(PATHS_DIR)/$(mode)_$(corner).rpt))

.PHONY: test-paths

test-paths: $(PATHS_RUNS)
	@cat $^

$(PATHS_DIR)/%.rpt: $(PATHS_ODB) $(PATHS_SPEF) scripts/test_paths.tcl constraints/capture.sdc constraints/shift.sdc \
    constraints/common.sdc
	@mkdir -p $(PATHS_DIR)
	rm -f $@ $@.paths
	FLOW_RESULTS=$(PATHS_DIR) FLOW_THREADS=1 PATHS_MODE=$(firstword $(subst _, ,$*)) \
	    PATHS_CORNER=$(lastword $(subst _, ,$*)) PATHS_REPORT=$@ PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) \
	    $(PNR) scripts/test_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 || { tail -n 20 $(PATHS_DIR)/$*.log; exit 1; }

# Hold misses on the built tree before any repair, in each mode's constraints and with the flow's lifted cases
HOLD_MODES_ODB ?= $(FLOW_DIR)/4_1_cts.odb

.PHONY: hold-modes

hold-modes: $(foreach mode,func shift capture,$(PATHS_DIR)/hold_$(mode).log)
	@grep -h '^hold_modes:' $^

$(PATHS_DIR)/hold_%.log: $(HOLD_MODES_ODB) scripts/hold_modes.tcl constraints/%.sdc constraints/common.sdc
	@mkdir -p $(PATHS_DIR)
	FLOW_RESULTS=$(PATHS_DIR) FLOW_THREADS=2 HOLD_MODE=$* HOLD_ODB=$(HOLD_MODES_ODB) $(PNR) scripts/hold_modes.tcl \
	    > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
