# Hand-off views and cell checks: make views, check-cells, check-cells-cases

ifndef PNR
include tools/tools.mk
endif

.PHONY: views check-cells check-cells-cases

FLOW_DIR ?= build/flow
VIEWS_DESIGN := line_scheduler

# Views
# The routed database, its parasitics and the GDS, from the flow unless given
VIEWS_DIR := build/views
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_ODB ?= $(VIEWS_FROM)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_FROM)/6_final.spef
VIEWS_GDS ?= $(VIEWS_FROM)/6_final.gds
VIEWS_SDC ?= constraints/views.sdc
VIEWS_CORNERS ?= slow fast
VIEWS_THREADS ?= 4
VIEWS_SCRIPTS := flow/views.tcl flow/settings.tcl flow/common.tcl
VIEWS_CONSTRAINTS := $(VIEWS_SDC) constraints/func.sdc constraints/common.sdc

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.gds .lef .v .pg.v .spef .sdc \
    $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

# Step, log name, constraints, corner
define run_views
	@mkdir -p $(VIEWS_DIR)
	FLOW_RESULTS=$(VIEWS_DIR) FLOW_THREADS=$(VIEWS_THREADS) FLOW_SDC=$(3) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_STEP=$(1) VIEWS_CORNER=$(4) \
	    $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(2).log; exit 1; }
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
	$(call run_views,layout,layout,,)

# Each corner's model is written by a process of its own. The slow one also writes the SDC.
$(VIEWS_DIR)/$(VIEWS_DESIGN)_slow.lib $(VIEWS_DIR)/$(VIEWS_DESIGN).sdc &: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS) \
    $(VIEWS_CONSTRAINTS)
	$(call run_views,timing,timing_slow,$(VIEWS_SDC),slow)

$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS) $(VIEWS_CONSTRAINTS)
	$(call run_views,timing,timing_$*,$(VIEWS_SDC),$*)

# Every view is read back in a fresh session, so a view that does not load fails the target.
VIEWS_CHECKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check_$(corner).pass) $(VIEWS_DIR)/check_netlist.pass

$(VIEWS_DIR)/check_netlist.pass: $(VIEWS_FILES)
	rm -f $@
	$(call run_views,check-netlist,check_netlist,$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc,)
	touch $@

$(VIEWS_DIR)/check_%.pass: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_slow.lib \
    $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_SCRIPTS)
	rm -f $@
	$(call run_views,check-abstract,check_$*,,$*)
	touch $@

$(VIEWS_DIR)/views.pass: $(VIEWS_FILES) $(VIEWS_CHECKS)
	set -o pipefail; cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | tee views.pass

# Cell checks
# SLVT share on the final design, utilization on the placed and the final design
CELLS_DEF ?= $(FLOW_DIR)/6_final.def
UTILIZATION_DEFS ?= $(FLOW_DIR)/3_place.def $(CELLS_DEF)
CELLS_SETTINGS ?= flow/settings.tcl
CELLS_CASE_DIR ?= build/checks/cases

define check_cell_share
	CHECK_DEF=$(1) CHECK_SETTINGS=$(CELLS_SETTINGS) $(PNR) scripts/check_cell_share.tcl 2>&1 \
	    | grep -v -E '^\[INFO|^read |^wrote |^generated-by'
endef

define check_utilization
	CHECK_DEF=$(1) CHECK_SETTINGS=$(2) $(PNR) scripts/check_utilization.tcl 2>&1 \
	    | grep -v -E '^\[INFO|^read |^wrote |^generated-by'
endef

check-cells: $(CELLS_DEF) $(UTILIZATION_DEFS)
	set -o pipefail; $(call check_cell_share,$(CELLS_DEF))
	set -o pipefail; for def in $(UTILIZATION_DEFS); do $(call check_utilization,$$def,$(CELLS_SETTINGS)) || exit 1; done

# Each case is a bad input that a check must reject: the final design with a third of its cells moved to SLVT,
# a design without components, the placed design with buffers added past the utilization bound, and a design
# without rows.
check-cells-cases: $(CELLS_DEF) $(firstword $(UTILIZATION_DEFS))
	mkdir -p $(CELLS_CASE_DIR)
	CASE_DEF=$(CELLS_DEF) CASE_OUT=$(CELLS_CASE_DIR)/slvt_third.def $(PNR) tests/cases/cells_slvt_third.tcl \
	    > $(CELLS_CASE_DIR)/slvt_third.log 2>&1 || { tail -n 20 $(CELLS_CASE_DIR)/slvt_third.log; exit 1; }
	set -o pipefail; ! $(call check_cell_share,$(CELLS_CASE_DIR)/slvt_third.def) | tee $(CELLS_CASE_DIR)/slvt_third.out
	grep -q '^MISS cell_share SLVT' $(CELLS_CASE_DIR)/slvt_third.out
	set -o pipefail; ! $(call check_cell_share,tests/cases/cells_no_components.def) \
	    | tee $(CELLS_CASE_DIR)/no_components.out
	grep -q '^MISS cell_share .*no standard cells' $(CELLS_CASE_DIR)/no_components.out
	CASE_DEF=$(firstword $(UTILIZATION_DEFS)) CASE_OUT=$(CELLS_CASE_DIR)/over_bound.def \
	    $(PNR) tests/cases/utilization_over_bound.tcl > $(CELLS_CASE_DIR)/over_bound.log 2>&1 \
	    || { tail -n 20 $(CELLS_CASE_DIR)/over_bound.log; exit 1; }
	set -o pipefail; ! $(call check_utilization,$(CELLS_CASE_DIR)/over_bound.def,$(CELLS_SETTINGS)) \
	    | tee $(CELLS_CASE_DIR)/over_bound.out
	grep -q '^MISS utilization .*above the bound' $(CELLS_CASE_DIR)/over_bound.out
	set -o pipefail; ! $(call check_utilization,tests/cases/utilization_no_rows.def,$(CELLS_SETTINGS)) \
	    | tee $(CELLS_CASE_DIR)/no_rows.out
	grep -q '^MISS utilization .*no rows' $(CELLS_CASE_DIR)/no_rows.out
	@echo "check-cells-cases: all four bad inputs were rejected"
