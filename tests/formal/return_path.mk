# Proof that mutant 95 of the return path (tag table entry 21 loads on every offer of id 21) changes no output

.PHONY: formal-return-path formal-return-path-cases

FORMAL_DIR ?= build/formal
RETURN_PATH_DIR = $(FORMAL_DIR)/return_path
RETURN_PATH_TIMEOUT_S ?= 1200
SBY ?= sby
YOSYS ?= yosys

RETURN_PATH_RTL = rtl/line_scheduler_pkg.sv rtl/clock_gate.sv rtl/return_path.sv
RETURN_PATH_FILES = return_path_icg.sv return_path_life.sv return_path_m95.sv return_path_life.sby return_path_m95.sby
SEQUENCER_RTL = rtl/line_scheduler_pkg.sv rtl/clock_gate.sv rtl/lowest_set_bit.sv rtl/rank_select.sv \
    rtl/rank_stage.sv rtl/die_rank_tree.sv tests/formal/return_path_icg.sv rtl/column_sequencer.sv

# Sources
# Each mutant changes exactly one line.
$(RETURN_PATH_DIR)/stamp: $(RETURN_PATH_RTL) $(addprefix tests/formal/,$(RETURN_PATH_FILES) m95.sed m95_shown.sed m95_entry1.sed)
	rm -rf $(RETURN_PATH_DIR)
	mkdir -p $(RETURN_PATH_DIR)/src
	cp $(RETURN_PATH_RTL) $(RETURN_PATH_DIR)/src/
	cp tests/formal/return_path_icg.sv tests/formal/return_path_life.sv tests/formal/return_path_m95.sv \
	    $(RETURN_PATH_DIR)/src/
	$(call return_path_mutant,m95,mutant_m95.sv)
	$(call return_path_mutant,m95_shown,mutant_shown.sv)
	$(call return_path_mutant,m95_entry1,mutant_entry1.sv)
	cp tests/formal/return_path_life.sby tests/formal/return_path_m95.sby $(RETURN_PATH_DIR)/
	touch $@

define return_path_mutant
	sed -f tests/formal/$(1).sed rtl/return_path.sv > $(RETURN_PATH_DIR)/src/$(2)
	test "$$(diff rtl/return_path.sv $(RETURN_PATH_DIR)/src/$(2) | grep -c '^>')" = 1
endef

# Task $(2) of proof $(1). The exit code goes to $(1)_$(2).exit: 0 proven, 2 a counterexample, anything else
# no answer.
define return_path_run
	cd $(RETURN_PATH_DIR) && { timeout $(RETURN_PATH_TIMEOUT_S) $(SBY) -f -d $(1)_$(2) $(1).sby $(2) \
	    > $(1)_$(2).log 2>&1; echo $$? > $(1)_$(2).exit; }
	@grep -h -E 'summary: (Elapsed|engine_|successful|counterexample|  failed|  reached)|DONE' \
	    $(RETURN_PATH_DIR)/$(1)_$(2).log || true
	@echo "$(1) $(2): exit $$(cat $(RETURN_PATH_DIR)/$(1)_$(2).exit)"
endef

# Sequencer rule
# transfer_take is 0 in every state of the column sequencer while transfer_available is 0.
$(RETURN_PATH_DIR)/take.log: $(RETURN_PATH_DIR)/stamp $(SEQUENCER_RTL)
	$(YOSYS) -p "read_slang --ignore-assertions -G NUM_DIES=24 --top column_sequencer $(SEQUENCER_RTL); \
	    opt_expr; opt_clean; peepopt -formalclk; opt_clean; formalff -declockgate; opt_clean; \
	    select -assert-none t:\$$dlatch; sat -seq 1 -set transfer_available 0 -prove transfer_take 0 -verify" \
	    > $@.run 2>&1 || { grep -h -E 'SAT|ERROR' $@.run; exit 1; }
	grep -h 'SAT proof finished' $@.run
	mv $@.run $@

# Bookkeeping, the id's life and its reach, then the miter with the life's result
formal-return-path: $(RETURN_PATH_DIR)/take.log
	$(call return_path_run,return_path_life,structure)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_life_structure.exit)" = 0
	test -f $(RETURN_PATH_DIR)/return_path_life_structure/PASS
	$(call return_path_run,return_path_life,proof)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_life_proof.exit)" = 0
	test -f $(RETURN_PATH_DIR)/return_path_life_proof/PASS
	$(call return_path_run,return_path_life,reach)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_life_reach.exit)" = 0
	test -f $(RETURN_PATH_DIR)/return_path_life_reach/PASS
	$(call return_path_run,return_path_m95,proof)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_m95_proof.exit)" = 0
	test -f $(RETURN_PATH_DIR)/return_path_m95_proof/PASS

# Bad inputs, each of which must fail: the sequencer check with transfer_available at 1, the life proof with
# an entry that loads on every take, the miter with a mutant that never loads entry 1, and the miter of the
# same kind of mutant on entry 1 without the channel rule and without the life's result
formal-return-path-cases: $(RETURN_PATH_DIR)/stamp
	! $(YOSYS) -p "read_slang --ignore-assertions -G NUM_DIES=24 --top column_sequencer $(SEQUENCER_RTL); \
	    opt_expr; opt_clean; peepopt -formalclk; opt_clean; formalff -declockgate; opt_clean; \
	    sat -seq 1 -set transfer_available 1 -prove transfer_take 0 -verify" > $(RETURN_PATH_DIR)/take_case.log 2>&1
	grep -h 'SAT proof finished - model found: FAIL' $(RETURN_PATH_DIR)/take_case.log
	$(call return_path_run,return_path_life,take)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_life_take.exit)" = 2
	test -f $(RETURN_PATH_DIR)/return_path_life_take/FAIL
	$(call return_path_run,return_path_m95,shown)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_m95_shown.exit)" = 2
	test -f $(RETURN_PATH_DIR)/return_path_m95_shown/FAIL
	$(call return_path_run,return_path_m95,open)
	test "$$(cat $(RETURN_PATH_DIR)/return_path_m95_open.exit)" = 2
	test -f $(RETURN_PATH_DIR)/return_path_m95_open/FAIL
	@echo "formal-return-path-cases: every bad input failed"
