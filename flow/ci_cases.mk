# Bad inputs for the checks after global placement: make ci-place-cases

ifndef FLOW_DIR
include flow/flow.mk
endif

.PHONY: ci-place-cases

CI_CASE_DIR ?= build/checks/ci_cases
CI_CASE_ODB = $(FLOW_DIR)/3_2_place_stitch.odb

# Clean folder $(1) with a copy of the placed database, edited by script $(2) if one is given
define ci_case_folder
	rm -rf $(CI_CASE_DIR)/$(1) && mkdir -p $(CI_CASE_DIR)/$(1)
	$(if $(2),CASE_ODB=$(CI_CASE_ODB) CASE_OUT=$(CI_CASE_DIR)/$(1)/3_2_place_stitch.odb $(PNR) $(2) \
	    > $(CI_CASE_DIR)/$(1)/case.log 2>&1 || { tail -n 20 $(CI_CASE_DIR)/$(1)/case.log; exit 1; },\
	    cp $(CI_CASE_ODB) $(CI_CASE_DIR)/$(1)/)
endef

# The checks on folder $(1) with constraints $(2) must fail, and their log must hold failure $(3)
define ci_case_rejected
	! FLOW_RESULTS=$(CI_CASE_DIR)/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(2) \
	    $(PNR) flow/ci_checks.tcl > $(CI_CASE_DIR)/$(1)/ci_place.log 2>&1
	grep '^ci: FAIL $(strip $(3))$$' $(CI_CASE_DIR)/$(1)/ci_place.log
endef

# The cases need a placed database, not the current one, so one that exists is taken as it is. A prerequisite,
# even an order-only one, would let a changed stamp upstream redo synthesis and placement first.
ci-place-cases: | $(if $(wildcard $(CI_CASE_ODB)),,$(CI_CASE_ODB))
	$(call ci_case_folder,output_delay_removed)
	sed -f tests/cases/ci_output_delay_removed.sed constraints/common.sdc \
	    > $(CI_CASE_DIR)/output_delay_removed/common.sdc
	cp $(FLOW_SDC) $(CI_CASE_DIR)/output_delay_removed/
	$(call ci_case_rejected,output_delay_removed,$(CI_CASE_DIR)/output_delay_removed/$(notdir $(FLOW_SDC)),\
	    constraints: unconstrained endpoint scan_out\[15\])
	$(call ci_case_folder,macro_overlap,tests/cases/ci_macro_overlap.tcl)
	$(call ci_case_rejected,macro_overlap,$(FLOW_SDC),macros u_buffer0.u_macro and u_buffer1.u_macro overlap)
	$(call ci_case_folder,macro_placed,tests/cases/ci_macro_placed.tcl)
	$(call ci_case_rejected,macro_placed,$(FLOW_SDC),macro u_entries_low.u_macro is not fixed)
	$(call ci_case_folder,supply_pin_open,tests/cases/ci_supply_pin_open.tcl)
	$(call ci_case_rejected,supply_pin_open,$(FLOW_SDC),1 supply pins are on no net)
	@echo "ci-place-cases: all four bad inputs were rejected"
