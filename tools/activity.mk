# Switching activity of the workload on the final netlist

ifndef GATE_SIM
include tools/gatesim.mk
endif

.PHONY: activity

ACTIVITY_DIR ?= build/power
ACTIVITY_SAIF = $(ACTIVITY_DIR)/workload.saif
ACTIVITY_TOP = line_scheduler_tb
ACTIVITY_SCOPE = $(ACTIVITY_TOP).dut
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
ACTIVITY_RTL = $(call design_files,["files"])
ACTIVITY_BENCH = $(call design_files,["bench"]["files"])

activity: $(ACTIVITY_SAIF)

# Steady window
# The workload prints the start and end of its steady state in ns. The RTL run gives them in seconds and is
# cycle for cycle the netlist's, so the netlist run can count activity over that window alone. Times are in
# ticks of 1 ps.
$(ACTIVITY_DIR)/window.txt: design.json $(ACTIVITY_RTL) $(ACTIVITY_BENCH) $(GATE_MODELS)
	@mkdir -p $(@D)
	timeout $(GATE_TIMEOUT_S) $(SIM) --timescale 1ns/1ps $(GATE_MODELS) $(ACTIVITY_RTL) $(ACTIVITY_BENCH) \
	    --top $(ACTIVITY_TOP) +test=workload > $(ACTIVITY_DIR)/rtl.log 2>&1 \
	    || { tail -n 20 $(ACTIVITY_DIR)/rtl.log; exit 1; }
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/rtl.log
	awk '/^FIGURE steady_(start|end)_ns / { print $$3 * 1000 }' $(ACTIVITY_DIR)/rtl.log > $@.new
	test "$$(wc -l < $@.new)" -eq 2
	mv $@.new $@

# Netlist run
# The run stops at the window's end (-timeout), which exits 1, so the status file decides: no error, and ended
# by the time limit. The bench must then have printed the same window as on the RTL, its end included, and no
# error of its own.
$(ACTIVITY_SAIF): $(GATE_RUN)/netlist.v $(ACTIVITY_DIR)/window.txt $(ACTIVITY_BENCH)
	rm -f $@ $(ACTIVITY_DIR)/status.txt
	{ read start; read end; } < $(ACTIVITY_DIR)/window.txt; \
	$(GATE_SIM) $(GATE_RUN)/netlist.v $(ACTIVITY_BENCH) --top $(ACTIVITY_TOP) +test=workload \
	    --activity $@.new --activity-scope $(ACTIVITY_SCOPE) --activity-from $$start -timeout $$end \
	    --status $(ACTIVITY_DIR)/status.txt --status-ended > $(ACTIVITY_DIR)/netlist.log 2>&1; \
	sed -n 1p $(ACTIVITY_DIR)/status.txt | grep -q '^stopped 0$$' && sed -n 2p $(ACTIVITY_DIR)/status.txt \
	    | grep -q '^timeout ' || { echo "activity: the netlist run did not end cleanly at the time limit"; \
	    cat $(ACTIVITY_DIR)/status.txt; tail -n 20 $(ACTIVITY_DIR)/netlist.log; exit 1; }
	! grep -E '^ERROR' $(ACTIVITY_DIR)/netlist.log
	awk '/^FIGURE steady_(start|end)_ns / { print $$3 * 1000 }' $(ACTIVITY_DIR)/netlist.log \
	    | cmp -s - $(ACTIVITY_DIR)/window.txt \
	    || { echo "activity: the netlist run's window differs from the RTL's"; exit 1; }
	mv $@.new $@
	@echo "activity: $@ over ticks $$(paste -s -d ' ' $(ACTIVITY_DIR)/window.txt)"
