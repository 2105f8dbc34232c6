# RTL testbenches that reach inside the design

ifndef SIM
include tools/tools.mk
endif

.PHONY: reset-skew reset-skew-cases

RTL_DIR ?= rtl
RTL_SIM_DIR ?= build/rtlsim
RTL_FILE_LIST ?= $(RTL_DIR)/files.f
RTL_SIM_TIMEOUT_S ?= 300
RESET_SKEW_TESTS := reset_skew_ring reset_skew_core

# Four states, zero delay
# The RTL instantiates kit cells: the clock gate, and from release 1.2 on the OR2 of each macro read bound.
RTL_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_SIM = timeout $(RTL_SIM_TIMEOUT_S) $(SIM) -nospecify --timescale 1ns/1ps \
    $(RTL_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v tb/macros/*.sv

# Run $(1) with file list $(2) and more arguments $(3) into log $(4). Only an exit code of 0 together with the
# testbench's BENCH PASS line passes.
define reset_skew_run
	@mkdir -p $(dir $(4))
	$(RTL_SIM) $(3) -f $(2) tb/bench_pkg.sv tb/ring_master.sv tb/reset_skew_tb.sv --top reset_skew_tb \
	    +test=$(1) +period_ns=$(CORE_PERIOD_NS) > $(4) 2>&1 \
	    || { grep -E '^(ERROR|SUMMARY|BENCH)' $(4) | head -n 20; tail -n 5 $(4); exit 1; }
	@grep -h '^SUMMARY' $(4)
	@grep -q '^BENCH PASS' $(4) || { echo "reset-skew: no BENCH PASS line in $(4)"; exit 1; }
endef

reset-skew: $(addprefix $(RTL_SIM_DIR)/,$(addsuffix .log,$(RESET_SKEW_TESTS)))

$(RTL_SIM_DIR)/%.log: FORCE
	$(call reset_skew_run,$*,$(RTL_FILE_LIST),,$@)

# Bad inputs: the core's copy only partly cleared by reset, its valid flag left out of reset (from zeros, since
# an unknown start stops the run at an x assertion first), and no restore of the ring's registers after a ring
# reset
RESET_SKEW_CASES = $(RTL_SIM_DIR)/cases
RESET_SKEW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Case $(1): config_sync edited by tests/cases/$(1).sed
define reset_skew_case
	mkdir -p $(RESET_SKEW_CASES)/$(1)
	sed -f tests/cases/$(1).sed $(RTL_DIR)/config_sync.sv > $(RESET_SKEW_CASES)/$(1)/config_sync.sv
	! cmp -s $(RTL_DIR)/config_sync.sv $(RESET_SKEW_CASES)/$(1)/config_sync.sv
	sed 's|^$(RTL_DIR)/config_sync.sv$$|$(RESET_SKEW_CASES)/$(1)/config_sync.sv|' $(RTL_FILE_LIST) \
	    > $(RESET_SKEW_CASES)/$(1)/files.f
	grep -q '^$(RESET_SKEW_CASES)/$(1)/config_sync.sv$$' $(RESET_SKEW_CASES)/$(1)/files.f
endef

reset-skew-cases:
	rm -rf $(RESET_SKEW_CASES)
	$(call reset_skew_case,config_part_cleared)
	! $(RTL_SIM) -f $(RESET_SKEW_CASES)/config_part_cleared/files.f tb/bench_pkg.sv tb/ring_master.sv \
	    tb/reset_skew_tb.sv --top reset_skew_tb +test=reset_skew_core +period_ns=$(CORE_PERIOD_NS) \
	    > $(RESET_SKEW_CASES)/config_part_cleared.log 2>&1
	grep -q "^ERROR .*core reset, RECEIVER late, .*the core's copy .* is a mix" \
	    $(RESET_SKEW_CASES)/config_part_cleared.log
	$(call reset_skew_case,config_valid_kept)
	! $(RTL_SIM) --x-initial 0 -f $(RESET_SKEW_CASES)/config_valid_kept/files.f tb/bench_pkg.sv tb/ring_master.sv \
	    tb/reset_skew_tb.sv --top reset_skew_tb +test=reset_skew_core +period_ns=$(CORE_PERIOD_NS) \
	    > $(RESET_SKEW_CASES)/config_valid_kept.log 2>&1
	grep -q '^ERROR .*the reset values are marked valid' $(RESET_SKEW_CASES)/config_valid_kept.log
	$(call reset_skew_case,config_no_restore)
	! $(RTL_SIM) -f $(RESET_SKEW_CASES)/config_no_restore/files.f tb/bench_pkg.sv tb/ring_master.sv \
	    tb/reset_skew_tb.sv --top reset_skew_tb +test=reset_skew_ring +period_ns=$(CORE_PERIOD_NS) \
	    > $(RESET_SKEW_CASES)/config_no_restore.log 2>&1
	grep -q '^ERROR .*ring reset, NODE late, .*register 0x06 reads' $(RESET_SKEW_CASES)/config_no_restore.log
	@echo "reset-skew-cases: the three bad inputs were rejected"

FORCE:

# Testbench runs at one core period
# Every run of the configuration's bench and both reset-skew runs at PERIOD_NS. PERIOD_BEFORE names a folder of
# logs at the same period to compare with, line by line.
PERIOD_NS ?= $(CORE_PERIOD_NS)
PERIOD_DIR = build/periods/$(PERIOD_NS)
PERIOD_DESIGN ?= design.json
PERIOD_RUN = python3 scripts/bench_periods.py run --design $(PERIOD_DESIGN) --jobs 3 \
    --sim "timeout $(RTL_SIM_TIMEOUT_S) $(SIM) -nospecify --timescale 1ns/1ps" \
    --cells $(RTL_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    tb/macros/*.sv

.PHONY: bench-period bench-periods bench-period-cases

bench-period:
	$(PERIOD_RUN) --period $(PERIOD_NS) --out $(PERIOD_DIR)
ifdef PERIOD_BEFORE
	python3 scripts/bench_periods.py compare --before $(PERIOD_BEFORE) --after $(PERIOD_DIR)
endif

# The speed grade's period and a slower one beside the core period. Every set runs, and the target fails if any
# run failed.
bench-periods:
	status=0; \
	for period in $(CORE_PERIOD_NS) 1.111 1.3; do \
	    $(MAKE) --no-print-directory bench-period PERIOD_NS=$$period || status=1; done; \
	exit $$status

# Bad inputs: runs without +period_ns, and with a period finer than 1 ps. Every run must end with BENCH FAIL and
# say why.
PERIOD_CASES = build/periods/cases

bench-period-cases:
	rm -rf $(PERIOD_CASES)
	mkdir -p $(PERIOD_CASES)
	! $(PERIOD_RUN) --out $(PERIOD_CASES)/none > $(PERIOD_CASES)/none.txt
	! $(PERIOD_RUN) --period 1.2345 --out $(PERIOD_CASES)/fine > $(PERIOD_CASES)/fine.txt
	@set -e; for log in $(PERIOD_CASES)/none/*.log; do \
	    grep -q '^BENCH FAIL' $$log || { echo "bench-period-cases: no BENCH FAIL in $$log"; exit 1; }; \
	    grep -q 'ERROR cycle 0: no +period_ns' $$log || { echo "bench-period-cases: no reason in $$log"; exit 1; }; \
	done; \
	for log in $(PERIOD_CASES)/fine/*.log; do \
	    grep -q '^BENCH FAIL' $$log || { echo "bench-period-cases: no BENCH FAIL in $$log"; exit 1; }; \
	    grep -q 'ERROR cycle 0: +period_ns=1.2345 is not a core period' $$log \
	        || { echo "bench-period-cases: no reason in $$log"; exit 1; }; \
	done
	@echo "bench-period-cases: every run without a period, or with one finer than 1 ps, failed and said why"

# Reads past the end of an array: each case edits one RTL file so that an index passes the end, and the run must
# fail on the assertion that guards it. Case, file, run and assertion:
INDEX_CASES := \
    index_lookup:ingress:errors:index_group_table_lookup \
    index_event:group_table:workload:index_die_tracker_event \
    index_sweep:die_tracker:workload:index_die_tracker_sweep \
    index_scan:die_tracker:workload:index_die_tracker_scan \
    index_tree:die_rank_tree:workload:index_die_rank_tree_winner \
    index_winner:die_rank_tree:workload:index_issue_picker_pick
INDEX_CASE_DIR = $(RTL_SIM_DIR)/index_cases
INDEX_BENCH := tb/bench_pkg.sv tb/reference_model.sv tb/host_agent.sv tb/channel_model.sv tb/ring_master.sv \
    tb/scoreboard.sv tb/line_scheduler_tb.sv

.PHONY: index-cases

index-cases:
	rm -rf $(INDEX_CASE_DIR)
	@set -e; for entry in $(INDEX_CASES); do \
	    IFS=: read -r name unit test assertion <<< "$$entry"; \
	    dir=$(INDEX_CASE_DIR)/$$name; mkdir -p $$dir; \
	    source=$(RTL_DIR)/$$unit.sv; \
	    sed -f tests/cases/$$name.sed $$source > $$dir/$$unit.sv; \
	    ! cmp -s $$source $$dir/$$unit.sv || { echo "index-cases: $$name left $$source unchanged"; exit 1; }; \
	    sed "s|^$$source$$|$$dir/$$unit.sv|" $(RTL_FILE_LIST) > $$dir/files.f; \
	    grep -q "^$$dir/$$unit.sv$$" $$dir/files.f; \
	    owner=$$(grep -l "^ *$$assertion: assert property" $(RTL_DIR)/*.sv); \
	    edited=$$(sed "s|^$$source$$|$$dir/$$unit.sv|" <<< "$$owner"); \
	    line=$$(grep -n "^ *$$assertion: assert property" $$edited | cut -d: -f1); \
	    test -n "$$line" || { echo "index-cases: no assertion $$assertion"; exit 1; }; \
	    if $(RTL_SIM) -f $$dir/files.f $(INDEX_BENCH) --top line_scheduler_tb +test=$$test \
	        +period_ns=$(CORE_PERIOD_NS) > $$dir/run.log 2>&1; then \
	        echo "index-cases: $$name passed, but must fail on $$assertion"; exit 1; fi; \
	    grep -q "$$(basename $$owner):$$line: \[ProcAssertFail\]" $$dir/run.log \
	        || { echo "index-cases: $$name did not fail on $$assertion ($$(basename $$owner):$$line)"; \
	             grep -m 3 -E 'ERROR|ProcAssertFail' $$dir/run.log; exit 1; }; \
	    echo "index-cases: $$name fails on $$assertion"; \
	done
	@echo "index-cases: all $(words $(INDEX_CASES)) edits were caught"

# Bench runs that design.json does not list, at the core period and the 900 MHz grade's. The interface's corner
# cases run as later parts of the listed runs latency, deadline, errors and ring, so only test_mode_bound is left.
# Its steps also run inside +test=mbist after that run's own, and here they start from a fresh block. Every run is
# made, and the target fails if any run fails or ends without BENCH PASS.
EXTRA_BENCH_RUNS := test_mode_bound
EXTRA_BENCH_PERIODS ?= $(CORE_PERIOD_NS) $(GRADE_PERIOD_NS)
EXTRA_BENCH_DIR = $(RTL_SIM_DIR)/extra_bench

# Run $(1) at period $(2) with more simulator arguments $(3) into log $(4), and print its result
define extra_bench_run
	if $(RTL_SIM) $(3) -f $(RTL_FILE_LIST) $(INDEX_BENCH) --top line_scheduler_tb +test=$(1) +period_ns=$(2) \
	    > $(4) 2>&1 && grep -q '^BENCH PASS' $(4) && ! grep -q '^BENCH FAIL' $(4); then echo "PASS $(1) at $(2) ns"; \
	else echo "FAIL $(1) at $(2) ns ($(4))"; grep -m 5 -E '^ERROR|ProcAssertFail' $(4); status=1; fi
endef

.PHONY: extra-bench pick-order-48 serve-order-48

extra-bench:
	@mkdir -p $(EXTRA_BENCH_DIR)
	@status=0; for period in $(EXTRA_BENCH_PERIODS); do for run in $(EXTRA_BENCH_RUNS); do \
	    $(call extra_bench_run,$$run,$$period,,$(EXTRA_BENCH_DIR)/$$run.$$period.log); done; done; exit $$status

# The ranking of eligible dies with the block at 48 dies, where the picker's tree has three stages. The bench takes
# the die count from its BENCH_NUM_DIES define and passes it to the block, so this run needs a build of its own and
# stays out of the listed runs, whose deadline run has the same part at the design's 24 dies.
pick-order-48:
	@mkdir -p $(EXTRA_BENCH_DIR)
	@status=0; for period in $(EXTRA_BENCH_PERIODS); do \
	    $(call extra_bench_run,pick_order,$$period,+define+BENCH_NUM_DIES=48,$(EXTRA_BENCH_DIR)/pick_order_48.$$period.log); \
	done; exit $$status

# The order in which ready dies are served, with the block at 48 dies. The sequencer's tree then has three stages,
# so a take can come before the group of the die taken last has been ranked again.
serve-order-48:
	@mkdir -p $(EXTRA_BENCH_DIR)
	@status=0; for period in $(EXTRA_BENCH_PERIODS); do \
	    $(call extra_bench_run,serve_order,$$period,+define+BENCH_NUM_DIES=48,$(EXTRA_BENCH_DIR)/serve_order_48.$$period.log); \
	done; exit $$status
