# Unit checks of the 900 MHz grade's return path, group table and die tracker against the block's

ifndef SIM
include tools/tools.mk
endif

.PHONY: unit-checks unit-checks-cases unit-check-sources

UNIT_CHECK_DIR := build/units
UNIT_GRADE_RTL := build/grade_900/rtl
UNIT_RELEASE_RTL := rtl
UNIT_CHECK_SEEDS ?= 1 2 3
UNIT_CHECK_TIMEOUT_S ?= 300
UNIT_CHECK_UNITS := return_path group_table die_tracker
UNIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_SIM = timeout $(UNIT_CHECK_TIMEOUT_S) $(SIM) -nospecify --timescale 1ns/1ps \
    $(UNIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Files that each unit needs ahead of its own
UNIT_LIBRARY_return_path := line_scheduler_pkg.sv clock_gate.sv
UNIT_LIBRARY_group_table := line_scheduler_pkg.sv clock_gate.sv lowest_set_bit.sv
UNIT_LIBRARY_die_tracker := line_scheduler_pkg.sv clock_gate.sv lowest_set_bit.sv rank_select.sv

# The block's units, renamed
# The die tracker's copy takes the grade's scanner hunks, those from line 400 of the old file on, so that it
# differs from the grade's in the event stage alone.
UNIT_SOURCE_DIR := $(UNIT_CHECK_DIR)/src
UNIT_SCANNER_FIRST_LINE := 400

unit-check-sources: $(UNIT_SOURCE_DIR)/stamp

$(UNIT_SOURCE_DIR)/stamp: grade-rtl grade_900/rtl.patch tests/units/scanner_hunks.awk
	rm -rf $(UNIT_SOURCE_DIR)
	mkdir -p $(UNIT_SOURCE_DIR)/scanner/rtl
	sed 's/^module return_path$$/module return_path_release/' $(UNIT_RELEASE_RTL)/return_path.sv \
	    > $(UNIT_SOURCE_DIR)/return_path_release.sv
	sed 's/^module group_table$$/module group_table_release/' $(UNIT_RELEASE_RTL)/group_table.sv \
	    > $(UNIT_SOURCE_DIR)/group_table_release.sv
	awk -v FIRST_LINE=$(UNIT_SCANNER_FIRST_LINE) -f tests/units/scanner_hunks.awk grade_900/rtl.patch \
	    > $(UNIT_SOURCE_DIR)/scanner.patch
	cp $(UNIT_RELEASE_RTL)/die_tracker.sv $(UNIT_SOURCE_DIR)/scanner/rtl/
	patch -s --fuzz=0 -p1 -d $(UNIT_SOURCE_DIR)/scanner < $(UNIT_SOURCE_DIR)/scanner.patch
	sed 's/^module die_tracker$$/module die_tracker_release/' $(UNIT_SOURCE_DIR)/scanner/rtl/die_tracker.sv \
	    > $(UNIT_SOURCE_DIR)/die_tracker_release.sv
	@set -e; for unit in $(UNIT_CHECK_UNITS); do \
	    grep -q "^module $${unit}_release$$" $(UNIT_SOURCE_DIR)/$${unit}_release.sv \
	        || { echo "unit-checks: $$unit was not renamed"; exit 1; }; done
	grep -q 'event_queue_slack <= arriving_queue_slack;' $(UNIT_SOURCE_DIR)/die_tracker_release.sv
	grep -q 'scan_overdue <= copy_current_overdue;' $(UNIT_SOURCE_DIR)/die_tracker_release.sv
	touch $@

# Run of unit $(1) with its grade source $(2) and plusargs $(3) into log $(4). Only an exit code of 0 together
# with the harness's UNIT PASS line passes.
define unit_check_run
	@mkdir -p $(dir $(4))
	$(UNIT_SIM) $(addprefix $(UNIT_GRADE_RTL)/,$(UNIT_LIBRARY_$(1))) $(2) $(UNIT_SOURCE_DIR)/$(1)_release.sv \
	    tests/units/$(1)_tb.sv --top $(1)_tb $(3) > $(4) 2>&1 \
	    || { grep -E '^(ERROR|SUMMARY|UNIT)' $(4) | head -n 20; tail -n 3 $(4); exit 1; }
	@grep -h '^SUMMARY' $(4)
	@grep -q '^UNIT PASS $(1)$$' $(4) || { echo "unit-checks: no UNIT PASS line in $(4)"; exit 1; }
endef

# Every unit at every seed, and the group table once more with jumps of the time base, which the die
# tracker never makes. Every run goes, and a failure of any fails the target.
UNIT_CHECK_RUN_DIR := $(UNIT_CHECK_DIR)/runs
UNIT_CHECK_LOGS := $(foreach unit,$(UNIT_CHECK_UNITS),$(foreach seed,$(UNIT_CHECK_SEEDS), \
    $(UNIT_CHECK_RUN_DIR)/$(unit)_$(seed).log)) $(UNIT_CHECK_RUN_DIR)/group_table_jumps.log

unit-checks: $(UNIT_SOURCE_DIR)/stamp
	@status=0; start=$$(date +%s); \
	for log in $(UNIT_CHECK_LOGS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$log || status=1; done; \
	echo "unit-checks: $(words $(UNIT_CHECK_LOGS)) runs in $$(( $$(date +%s) - start )) s"; exit $$status

$(UNIT_CHECK_RUN_DIR)/group_table_jumps.log: FORCE
	$(call unit_check_run,group_table,$(UNIT_GRADE_RTL)/group_table.sv,+seed=4 +time_jumps,$@)

$(UNIT_CHECK_RUN_DIR)/%.log: FORCE
	$(call unit_check_run,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(UNIT_GRADE_RTL)/$(patsubst \
	    %_$(lastword $(subst _, ,$*)),%,$*).sv,+seed=$(lastword $(subst _, ,$*)),$@)

# Bad inputs
# Each case edits one line of a grade unit with tests/units/CASE.sed, and its run must fail with the case's
# message, at seed 1 unless the entry names another. The cases from group_table_critical_slack_bit to
# die_tracker_sweep_queue_bit mimic the sign-off command's mutants 25, 23 and 1 of the grade's earlier draws.
# The pinned-equal case needs seed 5, since the queue's pin takes the 4096-tick wrap that seed 1 reached, and
# only a minimum that falls exactly on the time base still tells the edit apart. After the cases comes a run too
# short to see every event, which must fail on the counts.
# Case, unit, message and seed:
UNIT_CASE_DIR := $(UNIT_CHECK_DIR)/mutants
UNIT_CASES := \
    return_path_hold_ready:return_path:pins \
    return_path_hold_reset:return_path:pins \
    group_table_clamp_dropped:group_table:pins \
    group_table_step_dropped:group_table:pins \
    die_tracker_sweep_overdue:die_tracker:stale \
    die_tracker_pinned_equal:die_tracker:event_stage:5 \
    die_tracker_pin_ignored:die_tracker:event_stage \
    group_table_critical_slack_bit:group_table:pins \
    die_tracker_stale_queue_48:die_tracker:event_stage \
    die_tracker_sweep_queue_bit:die_tracker:stale
UNIT_CASE_MESSAGE_pins := ^ERROR cycle [0-9]*: pins differ
UNIT_CASE_MESSAGE_stale := ^ERROR cycle [0-9]*: scan copy of die [0-9]* plane [0-9] is stale
UNIT_CASE_MESSAGE_event_stage := ^ERROR cycle [0-9]*: grade's and the block's event stage differ

unit-checks-cases: $(UNIT_SOURCE_DIR)/stamp
	rm -rf $(UNIT_CASE_DIR)
	@set -e; for entry in $(UNIT_CASES); do \
	    IFS=: read -r name unit message seed <<< "$$entry"; \
	    dir=$(UNIT_CASE_DIR)/$$name; mkdir -p $$dir; \
	    sed -f tests/units/$$name.sed $(UNIT_GRADE_RTL)/$$unit.sv > $$dir/$$unit.sv; \
	    test "$$(diff $(UNIT_GRADE_RTL)/$$unit.sv $$dir/$$unit.sv | grep -c '^>')" = 1 \
	        || { echo "unit-checks-cases: $$name does not change exactly one line"; exit 1; }; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-check-case UNIT_CASE_UNIT=$$unit \
	        UNIT_CASE_SOURCE=$$dir/$$unit.sv UNIT_CASE_LOG=$$dir/run.log UNIT_CASE_SEED=$${seed:-1} \
	        > $$dir/make.log 2>&1; then \
	        echo "unit-checks-cases: $$name passed, but must fail"; exit 1; fi; \
	    case $$message in \
	        pins) pattern='$(UNIT_CASE_MESSAGE_pins)';; \
	        stale) pattern='$(UNIT_CASE_MESSAGE_stale)';; \
	        event_stage) pattern="$(UNIT_CASE_MESSAGE_event_stage)";; esac; \
	    grep -q "$$pattern" $$dir/run.log \
	        || { echo "unit-checks-cases: $$name failed without '$$pattern'"; grep -m 3 ERROR $$dir/run.log; exit 1; }; \
	    echo "unit-checks-cases: $$name: $$(grep -m 1 "$$pattern" $$dir/run.log | cut -c 1-120)"; \
	done
	mkdir -p $(UNIT_CASE_DIR)/short_run
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-check-case UNIT_CASE_UNIT=die_tracker \
	    UNIT_CASE_SOURCE=$(UNIT_GRADE_RTL)/die_tracker.sv UNIT_CASE_LOG=$(UNIT_CASE_DIR)/short_run/run.log \
	    UNIT_CASE_ARGS=+cycles=200 > $(UNIT_CASE_DIR)/short_run/make.log 2>&1
	grep -q '^ERROR no [a-z_]* seen' $(UNIT_CASE_DIR)/short_run/run.log
	grep -q '^UNIT FAIL die_tracker' $(UNIT_CASE_DIR)/short_run/run.log
	@echo "unit-checks-cases: all $(words $(UNIT_CASES)) mutants and the short run were rejected"

UNIT_CASE_ARGS ?=
UNIT_CASE_SEED ?= 1

.PHONY: unit-check-case

unit-check-case:
	$(call unit_check_run,$(UNIT_CASE_UNIT),$(UNIT_CASE_SOURCE),+seed=$(UNIT_CASE_SEED) $(UNIT_CASE_ARGS),$(UNIT_CASE_LOG))
