# Gate-level simulations of the final netlist

ifndef SIM
include tools/tools.mk
endif

.PHONY: gate-sim scan-flush reset-x scan-capture gate-cases

GATE_NETLIST ?= build/flow/6_final.v
SCAN_CHAINS ?= build/flow/4_1_cts.scan_chains.txt
GATE_DIR ?= build/gate
ifeq ($(strip $(GATE_DIR)),)
$(error GATE_DIR is empty)
endif
GATE_RUN = $(GATE_DIR)/$(basename $(notdir $(GATE_NETLIST)))
GATE_PLUSARGS ?=
GATE_TIMEOUT_S ?= 1200

# The kit's cell models and the project's macro models
GATE_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS = $(addprefix $(GATE_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
    tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv

# Four states and zero delay, with the cells' timing paths and checks off
GATE_SIM = timeout $(GATE_TIMEOUT_S) $(SIM) -nospecify --timescale 1ns/1ps $(GATE_PLUSARGS) $(GATE_MODELS)

# Simulation copy of the netlist
# The kit has models of its RVT cells only. LVT and SLVT cells have the same functions, so the copy names their RVT
# model, and it leaves out the fill, tap and decap cells, which have no function.
$(GATE_RUN)/netlist.v: FORCE
	@test -r $(GATE_NETLIST) || { echo "gate: can't read netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	sed -E -e '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d' \
	    -e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(GATE_NETLIST) > $@

# Simulation run: $(1) testbench top, $(2) log, $(3) more arguments
# Only an exit code of 0 together with the testbench's own PASS line passes.
define gate_run
	$(GATE_SIM) $(3) $(GATE_RUN)/netlist.v tests/gate/$(1).sv --top $(1) > $(2) 2>&1 \
	    || { grep -E '^(scan-flush|reset-x)|MISS' $(2) | head -n 80; grep -q -E '^(scan-flush|reset-x): ' $(2) \
	    || tail -n 20 $(2); exit 1; }
	@grep -E '^(scan-flush|reset-x):' $(2)
	@grep -q -E '^(scan-flush|reset-x): PASS' $(2) || { echo "gate: no PASS line in $(2)"; exit 1; }
endef

gate-sim: scan-flush reset-x

# Scan flush through every chain, in shift mode
scan-flush: $(GATE_RUN)/netlist.v
	@test -r $(SCAN_CHAINS) || { echo "scan-flush: can't read chain list $(SCAN_CHAINS)"; exit 1; }
	tclsh scripts/gate_chains.tcl $(GATE_RUN)/netlist.v $(SCAN_CHAINS) $(GATE_RUN)/scan_chains.svh \
	    $(GATE_RUN)/scan_trace.txt
	$(call gate_run,scan_flush_tb,$(GATE_RUN)/scan_flush.log,-I $(GATE_RUN))

# Resets at their minimum length from an unknown start, then memory BIST
reset-x: $(GATE_RUN)/netlist.v
	$(call gate_run,reset_x_tb,$(GATE_RUN)/reset_x.log,+period_ns=$(CORE_PERIOD_NS))

# Random loads, one capture pulse on each clock in turn, and the sources of every unknown that a flop captures
# The trace runs after a failed simulation too, so that the report and the MISS lines say what is missing.
CAPTURE_LOG = $(GATE_RUN)/scan_capture.log

scan-capture: $(GATE_RUN)/netlist.v
	@test -r $(SCAN_CHAINS) || { echo "scan-capture: can't read chain list $(SCAN_CHAINS)"; exit 1; }
	tclsh scripts/gate_chains.tcl $(GATE_RUN)/netlist.v $(SCAN_CHAINS) $(GATE_RUN)/scan_chains.svh \
	    $(GATE_RUN)/scan_trace.txt $(GATE_RUN)/scan_flops.svh
	rm -f $(GATE_RUN)/capture.vcd $(GATE_RUN)/capture_unknowns.txt $(GATE_RUN)/scan_capture.rpt
	$(GATE_SIM) -I $(GATE_RUN) +xflops=$(GATE_RUN)/capture_unknowns.txt +dump=$(GATE_RUN)/capture.vcd \
	    $(GATE_RUN)/netlist.v tests/gate/scan_capture_tb.sv --top scan_capture_tb > $(CAPTURE_LOG) 2>&1; \
	status=$$?; grep -E '^scan-capture: (pattern|simulation)' $(CAPTURE_LOG); \
	python3 scripts/scan_capture_sources.py --netlist $(GATE_RUN)/netlist.v --models $(GATE_MODELS) \
	    --flops $(GATE_RUN)/scan_flops.svh --dump $(GATE_RUN)/capture.vcd \
	    --unknowns $(GATE_RUN)/capture_unknowns.txt --sim-log $(CAPTURE_LOG) --sim-exit $$status \
	    --report $(GATE_RUN)/scan_capture.rpt

# Each case is a bad input that the simulations must reject: a chain with its last flop cut out, a core reset
# synchronizer whose reset is tied off, a stuck bit in both MSHR macros, a run without the core period, a scan flop
# whose data input is open, and a netlist whose read bounds are all held off, so that the macros' read ports reach
# the scan flops unbounded in test mode, as in release 1.1.
GATE_CASES = $(GATE_DIR)/cases
GATE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

gate-cases:
	rm -rf $(GATE_CASES)
	mkdir -p $(GATE_CASES)
	tclsh tests/cases/scan_cut_last_flop.tcl $(GATE_NETLIST) $(SCAN_CHAINS) 7 $(GATE_CASES)/scan_cut_last_flop.v
	! $(GATE_MAKE) scan-flush GATE_NETLIST=$(GATE_CASES)/scan_cut_last_flop.v GATE_DIR=$(GATE_CASES)
	grep -q 'scan-flush: MISS chain 7: measured length' $(GATE_CASES)/scan_cut_last_flop/scan_flush.log
	sed -f tests/cases/reset_core_sync_cut.sed $(GATE_NETLIST) > $(GATE_CASES)/reset_core_sync_cut.v
	! $(GATE_MAKE) reset-x GATE_NETLIST=$(GATE_CASES)/reset_core_sync_cut.v GATE_DIR=$(GATE_CASES)
	grep -q 'reset-x: MISS both resets: unknown at .* req_ready' $(GATE_CASES)/reset_core_sync_cut/reset_x.log
	! $(GATE_MAKE) reset-x GATE_DIR=$(GATE_CASES)/mshr_fault GATE_PLUSARGS=+mem_fault=fakeram_256x64
	grep -q 'reset-x: MISS BIST: mbist_fail 0000110000' \
	    $(GATE_CASES)/mshr_fault/$(basename $(notdir $(GATE_NETLIST)))/reset_x.log
	! $(GATE_MAKE) reset-x GATE_DIR=$(GATE_CASES)/no_period CORE_PERIOD_NS=
	grep -q 'reset-x: FAIL: the run needs the core period' \
	    $(GATE_CASES)/no_period/$(basename $(notdir $(GATE_NETLIST)))/reset_x.log
	sed -f tests/cases/scan_capture_open_data.sed $(GATE_NETLIST) > $(GATE_CASES)/scan_capture_open_data.v
	! $(GATE_MAKE) scan-capture GATE_NETLIST=$(GATE_CASES)/scan_capture_open_data.v GATE_DIR=$(GATE_CASES)
	grep -q 'scan-capture: MISS .* from input pin left open u_ingress.input_line\[34\]$$_DFF_P_/D' \
	    $(GATE_CASES)/scan_capture_open_data/scan_capture.rpt
	sed -f tests/cases/scan_capture_unbounded.sed $(GATE_NETLIST) > $(GATE_CASES)/scan_capture_unbounded.v
	test "$$(diff $(GATE_NETLIST) $(GATE_CASES)/scan_capture_unbounded.v | grep -c '^>')" = 1408
	! $(GATE_MAKE) scan-capture GATE_NETLIST=$(GATE_CASES)/scan_capture_unbounded.v GATE_DIR=$(GATE_CASES)
	grep -q -E '^scan-capture: MISS [0-9]+ flops capture an unknown from macro read port u_buffer0\.u_macro/rd_out$$' \
	    $(GATE_CASES)/scan_capture_unbounded/scan_capture.rpt
	@echo "gate-cases: the six bad inputs were rejected"

FORCE:
