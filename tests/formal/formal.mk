# Unit proofs of the two BIST mutants that survived the release run's benches

.PHONY: unit-proofs unit-proofs-cases unit-proof-m17 unit-proof-m8 unit-proof-probe-models formal-sources

FORMAL_DIR ?= build/formal
FORMAL_SOURCES = $(FORMAL_DIR)/src
FORMAL_PATCHED = $(FORMAL_DIR)/patched/rtl
FORMAL_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
FORMAL_TIMEOUT_S ?= 1260
SBY ?= sby
ABC ?= yosys-abc

# Sources
# The wrappers and the macro models are cut to one data lane. Every data bit of a model and of its wrapper is
# handled alike under shared controls, and neither mutant touches a data bit, so one lane with free data stands
# for all of them. The mutants are made from the RTL with their module renamed.
formal-sources: $(FORMAL_SOURCES)/stamp

FORMAL_INPUTS = $(addprefix tests/formal/,lane.sed model_full.sed model_bad.sed m17.sed m17_visible.sed m8.sed \
    m8_visible.sed m17_miter.sv m8_miter.sv probe_regfile.sv probe_ram.sv probe_models.sv m17.sby m8.sby \
    probe_models.sby)

$(FORMAL_SOURCES)/stamp: $(wildcard rtl/*.sv tb/macros/*.sv) $(FORMAL_INPUTS)
	rm -rf $(FORMAL_DIR)/patched $(FORMAL_SOURCES)
	mkdir -p $(FORMAL_DIR)/patched $(FORMAL_SOURCES)
	cp -r rtl $(FORMAL_DIR)/patched/rtl
	cp $(FORMAL_PATCHED)/read_bound.sv $(FORMAL_PATCHED)/mbist_controller.sv $(FORMAL_SOURCES)/
	sed -f tests/formal/lane.sed $(FORMAL_PATCHED)/regfile_128x64_wrapper.sv > $(FORMAL_SOURCES)/regfile_128x64_wrapper.sv
	sed -f tests/formal/lane.sed $(FORMAL_PATCHED)/sram_64x256_wrapper.sv > $(FORMAL_SOURCES)/sram_64x256_wrapper.sv
	$(foreach model,fakeregfile_128x64 fakeram7_64x256,\
	    sed -f tests/formal/lane.sed tb/macros/$(model).sv | sed -f tests/formal/model_full.sed \
	        > $(FORMAL_SOURCES)/$(model)_full.sv && \
	    sed -f tests/formal/model_bad.sed $(FORMAL_SOURCES)/$(model)_full.sv > $(FORMAL_SOURCES)/$(model)_bad.sv && \
	    test "$$(diff $(FORMAL_SOURCES)/$(model)_full.sv $(FORMAL_SOURCES)/$(model)_bad.sv | grep -c '^>')" = 1 &&) true
	! grep -n -e '63:0' -e '255:0' -e '{64{' -e '{256{' -e 'WIDTH(64)' -e 'WIDTH(256)' -e plusargs \
	    $(addprefix $(FORMAL_SOURCES)/,regfile_128x64_wrapper.sv sram_64x256_wrapper.sv \
	    fakeregfile_128x64_full.sv fakeram7_64x256_full.sv)
	$(call formal_mutant,m17,regfile_128x64_wrapper.sv,regfile_m17.sv)
	$(call formal_mutant,m17_visible,regfile_128x64_wrapper.sv,regfile_m17_visible.sv)
	$(call formal_mutant,m8,mbist_controller.sv,mbist_controller_m8.sv)
	$(call formal_mutant,m8_visible,mbist_controller.sv,mbist_controller_m8_visible.sv)
	cp $(addprefix tests/formal/,m17_miter.sv m8_miter.sv probe_regfile.sv probe_ram.sv probe_models.sv) \
	    $(FORMAL_SOURCES)/
	cp $(FORMAL_CELLS) $(FORMAL_SOURCES)/simple.lib.gz
	cp tests/formal/m17.sby tests/formal/m8.sby tests/formal/probe_models.sby $(FORMAL_DIR)/
	touch $@

# Mutant $(1) of source $(2) into $(3): the module name and exactly one line of logic change
define formal_mutant
	sed -f tests/formal/$(1).sed $(FORMAL_SOURCES)/$(2) > $(FORMAL_SOURCES)/$(3)
	test "$$(diff $(FORMAL_SOURCES)/$(2) $(FORMAL_SOURCES)/$(3) | grep -c '^>')" = 2
endef

# Task $(2) of job $(1). The exit code goes to $(1)_$(2).exit: 0 passed, 2 a counterexample with its trace,
# anything else no answer.
define formal_run
	cd $(FORMAL_DIR) && { timeout $(FORMAL_TIMEOUT_S) $(SBY) -f -d $(1)_$(2) $(1).sby $(2) > $(1)_$(2).log 2>&1; \
	    echo $$? > $(1)_$(2).exit; }
	@grep -h -E 'summary: (Elapsed clock|engine_|  failed)|DONE' $(FORMAL_DIR)/$(1)_$(2).log || true
	@echo "$(1) $(2): exit $$(cat $(FORMAL_DIR)/$(1)_$(2).exit)"
endef

# Sequential equivalence of the model that task $(2) of job $(1) wrote, by the checker's own reductions and
# reachability, since PDR alone gives no answer within the budget on mutant 8. Its verdict goes to dprove.log.
define formal_dprove
	cd $(FORMAL_DIR)/$(1)_$(2) && timeout $(FORMAL_TIMEOUT_S) $(ABC) \
	    -c 'read_aiger model/design_aiger.aig; fold; strash; dprove -v' > dprove.log 2>&1
	@grep -h -E 'proved unreachable|Networks are|was asserted' $(FORMAL_DIR)/$(1)_$(2)/dprove.log
endef

unit-proof-m17: $(FORMAL_SOURCES)/stamp
	$(call formal_run,m17,proof)
	test "$$(cat $(FORMAL_DIR)/m17_proof.exit)" = 0
	test -f $(FORMAL_DIR)/m17_proof/PASS

# The job's bounded run also writes the model for the proof
unit-proof-m8: $(FORMAL_SOURCES)/stamp
	$(call formal_run,m8,proof)
	test "$$(cat $(FORMAL_DIR)/m8_proof.exit)" = 0
	$(call formal_dprove,m8,proof)
	grep -q '^Networks are equivalent' $(FORMAL_DIR)/m8_proof/dprove.log

unit-proof-probe-models: $(FORMAL_SOURCES)/stamp
	$(call formal_run,probe_models,proof)
	test "$$(cat $(FORMAL_DIR)/probe_models_proof.exit)" = 0
	test -f $(FORMAL_DIR)/probe_models_proof/PASS

unit-proofs: unit-proof-probe-models unit-proof-m17 unit-proof-m8

# Bad inputs, each of which must end in a counterexample: read data compared while it is held after a read
# (mutant 17), slots compared from power-up rather than from the core reset (mutant 8), two mutants whose
# difference reaches the BIST results, and macro models whose read on a write cycle is not inverted
unit-proofs-cases: $(FORMAL_SOURCES)/stamp
	$(call formal_case,m17,held_data)
	$(call formal_case,m17,visible)
	$(call formal_case,m8,power_up)
	$(call formal_dprove,m8,power_up)
	grep -q '^Networks are not equivalent' $(FORMAL_DIR)/m8_power_up/dprove.log
	$(call formal_case,m8,visible)
	$(call formal_dprove,m8,visible)
	grep -q '^Networks are not equivalent' $(FORMAL_DIR)/m8_visible/dprove.log
	$(call formal_case,probe_models,bad_model)
	@echo "unit-proofs-cases: every bad input ended in a counterexample"

define formal_case
	$(call formal_run,$(1),$(2))
	test "$$(cat $(FORMAL_DIR)/$(1)_$(2).exit)" = 2
	test -f $(FORMAL_DIR)/$(1)_$(2)/FAIL
endef
