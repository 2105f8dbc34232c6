# Equivalence at the top's ports of the two mutants that survived the release run's benches

ifndef EQUIV
include tools/tools.mk
endif

.PHONY: mutant-proofs

MUTANT_PROOF_ROOT ?= $(CURDIR)/build/mutant_proofs
MUTANT_PROOF_BUDGET_S ?= 1800
MUTANT_PROOF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_PROOF_CELLS = $(sort $(wildcard $(MUTANT_PROOF_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
MUTANT_PROOF_SOURCES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' rtl/files.f)
MUTANT_PROOF_BUFFER_MODEL = tb/macros/fakeram7_64x256.sv

# Case $(1), file $(2) of rtl/ edited by tools/mutant_proofs/$(3).sed, with the macros $(4) as boxes. A
# return buffer macro that is not a box is read as its simulation model with the fault switched off, in
# both designs. The exit code of the checker goes to $(1)/exit.
define mutant_proof
	rm -rf $(MUTANT_PROOF_ROOT)/$(1)
	mkdir -p $(MUTANT_PROOF_ROOT)/$(1)/src $(MUTANT_PROOF_ROOT)/$(1)/run/in
	sed -f tools/mutant_proofs/$(3).sed rtl/$(2) > $(MUTANT_PROOF_ROOT)/$(1)/src/$(2)
	! cmp -s rtl/$(2) $(MUTANT_PROOF_ROOT)/$(1)/src/$(2)
	$(if $(filter fakeram7_64x256,$(4)),,sed -f tools/mutant_proofs/model_logic.sed $(MUTANT_PROOF_BUFFER_MODEL) \
	    > $(MUTANT_PROOF_ROOT)/$(1)/src/fakeram7_64x256.sv)
	$(if $(filter fakeram7_64x256,$(4)),,! cmp -s $(MUTANT_PROOF_BUFFER_MODEL) $(MUTANT_PROOF_ROOT)/$(1)/src/fakeram7_64x256.sv)
	$(if $(filter fakeram7_64x256,$(4)),,echo $(abspath $(MUTANT_PROOF_ROOT))/$(1)/src/fakeram7_64x256.sv \
	    > $(MUTANT_PROOF_ROOT)/$(1)/golden.f)
	$(foreach file,$(MUTANT_PROOF_SOURCES),echo $(abspath $(file)) >> $(MUTANT_PROOF_ROOT)/$(1)/golden.f;)
	sed -e 's@^$(abspath rtl/$(2))$$@$(abspath $(MUTANT_PROOF_ROOT))/$(1)/src/$(2)@' \
	    $(MUTANT_PROOF_ROOT)/$(1)/golden.f > $(MUTANT_PROOF_ROOT)/$(1)/candidate.f
	! cmp -s $(MUTANT_PROOF_ROOT)/$(1)/golden.f $(MUTANT_PROOF_ROOT)/$(1)/candidate.f
	$(SYNTH) ref --top line_scheduler $(addprefix --lib ,$(MUTANT_PROOF_CELLS) \
	    $(foreach macro,$(4),$(MUTANT_PROOF_LIB_DIR)/$(macro).lib)) -o $(MUTANT_PROOF_ROOT)/$(1)/run/in/golden.v \
	    $$(cat $(MUTANT_PROOF_ROOT)/$(1)/golden.f) > $(MUTANT_PROOF_ROOT)/$(1)/golden.log 2>&1
	$(SYNTH) tools/mutant_proofs/synth_mutant.tcl $(MUTANT_PROOF_ROOT)/$(1)/candidate.f \
	    $(MUTANT_PROOF_ROOT)/$(1)/synth $(SYNTH_THREADS) $(4) > $(MUTANT_PROOF_ROOT)/$(1)/synth.log 2>&1
	cp $(MUTANT_PROOF_ROOT)/$(1)/synth/line_scheduler.v $(MUTANT_PROOF_ROOT)/$(1)/run/in/candidate.v
	tclsh tools/mutant_proofs/job.tcl $(MUTANT_PROOF_ROOT)/$(1)/run/job.yaml \
	    $(abspath $(MUTANT_PROOF_ROOT))/$(1)/synth/stages $(EQUIV_THREADS) $(MUTANT_PROOF_BUDGET_S) \
	    $(MUTANT_PROOF_CELLS) $(foreach macro,$(4),$(MUTANT_PROOF_LIB_DIR)/$(macro).lib)
	cd $(abspath $(MUTANT_PROOF_ROOT))/$(1)/run && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    echo $$? > ../exit; }
	grep -h Verdict $(MUTANT_PROOF_ROOT)/$(1)/run/eqcheck.out
endef

MUTANT_PROOF_ALL_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_64x256

# With every macro a box, mutant 8 differs at u_buffer2's pins, which shows that the job can fail
$(MUTANT_PROOF_ROOT)/m8_boxed/exit: FORCE
	$(call mutant_proof,m8_boxed,mbist_controller.sv,m8,$(MUTANT_PROOF_ALL_MACROS))

$(MUTANT_PROOF_ROOT)/m8_model/exit: FORCE
	$(call mutant_proof,m8_model,mbist_controller.sv,m8,fakeregfile_128x64 fakeram_256x64)

$(MUTANT_PROOF_ROOT)/m95/exit: FORCE
	$(call mutant_proof,m95,return_path.sv,m95,$(MUTANT_PROOF_ALL_MACROS))

# Exit 0 alone proves a mutant, 1 is a difference and 2 no answer
mutant-proofs: $(addprefix $(MUTANT_PROOF_ROOT)/,m8_boxed/exit m8_model/exit m95/exit)
	test "$$(cat $(MUTANT_PROOF_ROOT)/m8_boxed/exit)" = 1
	test "$$(cat $(MUTANT_PROOF_ROOT)/m8_model/exit)" = 0
	test "$$(cat $(MUTANT_PROOF_ROOT)/m95/exit)" = 0

FORCE:
