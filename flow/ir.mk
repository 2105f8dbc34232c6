# Static IR-drop estimate and maps of sign-off's drop

ifndef PNR
include tools/tools.mk
endif
ifndef ACTIVITY_SAIF
include tools/activity.mk
endif

.PHONY: ir ir-cases ir-maps

IR_DIR ?= build/ir
IR_ODB ?= build/flow/6_final.odb
IR_SPEF ?= build/flow/6_final.spef
IR_BUMPS ?= signoff/bumps.toml
IR_SAIF ?= $(ACTIVITY_SAIF)
IR_SAIF_SCOPE ?= line_scheduler_tb/dut
IR_SDC ?= constraints/func.sdc
IR_THREADS ?= 4
KLAYOUT ?= klayout

# Inputs with $(1) as the feed points, a clean output folder $(1), and the estimate with feed points $(1) into
# folder $(2)
ir_inputs = for input in $(IR_ODB) $(IR_SPEF) $(IR_SAIF) $(1); do \
    test -r "$$input" || { echo "ir: can't read '$$input'"; exit 1; }; done
ir_clean = mkdir -p $(1) && rm -f $(1)/ir.log $(1)/ir.rpt $(1)/summary.txt $(1)/*.csv $(1)/*.png
ir_estimate = FLOW_RESULTS=$(2) FLOW_THREADS=$(IR_THREADS) FLOW_SDC=$(IR_SDC) IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) \
    IR_SAIF=$(IR_SAIF) IR_SAIF_SCOPE=$(IR_SAIF_SCOPE) IR_BUMPS=$(1) $(PNR) flow/ir.tcl > $(2)/ir.log 2>&1

ir: $(IR_SAIF)
	@$(call ir_inputs,$(IR_BUMPS))
	@$(call ir_clean,$(IR_DIR))
	$(call ir_estimate,$(IR_BUMPS),$(IR_DIR)) || { tail -n 20 $(IR_DIR)/ir.log; exit 1; }
	@grep -h '^ir:' $(IR_DIR)/ir.log
	$(KLAYOUT) -zz -r flow/ir_map.py -rd results=$(IR_DIR) > $(IR_DIR)/pictures.log 2>&1 \
	    || { tail -n 20 $(IR_DIR)/pictures.log; exit 1; }
	@grep -h '^ir:' $(IR_DIR)/pictures.log

# Maps of the drop that sign-off's ir check solved, for the grid note. The run's report gives the power and the
# limit, and its layout the macro outlines. Both maps are drawn first and copied together, so that a failure leaves
# the note's pair as it was.
IR_MAP_DIR ?= build/signoff/line_scheduler/ir
IR_MAP_OUT = $(IR_DIR)/maps
IR_MAP_DOC_SUFFIX ?=
IR_MAP_LEFS = $(foreach macro,$(shell printf 'source flow/settings.tcl\nputs [join $$macro_masters]\n' | tclsh),\
    $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

ir-maps:
	@mkdir -p $(IR_MAP_OUT) && rm -f $(IR_MAP_OUT)/ir_vdd.png $(IR_MAP_OUT)/ir_vss.png
	$(KLAYOUT) -zz -r flow/ir_signoff_map.py -rd ir_dir=$(IR_MAP_DIR) -rd report_path=$(IR_MAP_DIR)/../report.json \
	    -rd def_path=$(IR_MAP_DIR)/../layout/final.def -rd "macro_lefs=$(strip $(IR_MAP_LEFS))" \
	    -rd bumps_path=$(IR_BUMPS) -rd out_dir=$(IR_MAP_OUT) > $(IR_MAP_OUT)/maps.log 2>&1 \
	    || { tail -n 20 $(IR_MAP_OUT)/maps.log; exit 1; }
	@grep -h '^ir-maps:' $(IR_MAP_OUT)/maps.log
	test -s $(IR_MAP_OUT)/ir_vdd.png && test -s $(IR_MAP_OUT)/ir_vss.png
	cp $(IR_MAP_OUT)/ir_vdd.png doc/ir_vdd$(IR_MAP_DOC_SUFFIX).png
	cp $(IR_MAP_OUT)/ir_vss.png doc/ir_vss$(IR_MAP_DOC_SUFFIX).png

# The bad input keeps the feed points of one bump of each net, which the estimate must report as a miss.
IR_CASES = $(IR_DIR)/cases

ir-cases: $(IR_SAIF)
	@mkdir -p $(IR_CASES)
	awk -f tests/cases/ir_one_bump.awk $(IR_BUMPS) > $(IR_CASES)/one_bump.toml
	@$(call ir_inputs,$(IR_CASES)/one_bump.toml)
	@$(call ir_clean,$(IR_CASES)/one_bump)
	! $(call ir_estimate,$(IR_CASES)/one_bump.toml,$(IR_CASES)/one_bump)
	grep -h '^ir:' $(IR_CASES)/one_bump/ir.log
	grep -q '^ir: VDD worst drop .*: MISS$$' $(IR_CASES)/one_bump/ir.log
	grep -q '^ir: MISS$$' $(IR_CASES)/one_bump/ir.log
	@echo "ir-cases: the bad input was reported as a miss"
