# Synthesis by unit

.PHONY: units units-cases

UNITS_NETLIST ?= build/synth/line_scheduler.v
UNITS_COUNTS ?= build/synth/counts.rpt
UNITS_INPUTS ?= build/synth/inputs.sha256
UNITS_REPORT ?= runs/synth_units.rst
UNITS_CASES ?= build/units/cases
PYTHON ?= python3

unit_counts = $(PYTHON) scripts/unit_counts.py --netlist $(1) --counts $(UNITS_COUNTS) --inputs $(UNITS_INPUTS)

units: $(UNITS_NETLIST) $(UNITS_COUNTS)
	$(call unit_counts,$(UNITS_NETLIST)) --report $(UNITS_REPORT)

# Each bad netlist must be refused with its own message
units-cases: $(UNITS_NETLIST) $(UNITS_COUNTS)
	mkdir -p $(UNITS_CASES)
	sed '0,/^    \.D(/s//    .D((/' $(UNITS_NETLIST) > $(UNITS_CASES)/mangled_pin.v
	! $(call unit_counts,$(UNITS_CASES)/mangled_pin.v) > $(UNITS_CASES)/mangled_pin.out 2>&1
	grep -q '^FAIL unit_counts: .*pin expression not understood' $(UNITS_CASES)/mangled_pin.out
	sed '0,/^  BUFx2_ASAP7_75t_R /s//  INVx1_ASAP7_75t_R /' $(UNITS_NETLIST) > $(UNITS_CASES)/buffer_swapped.v
	! $(call unit_counts,$(UNITS_CASES)/buffer_swapped.v) > $(UNITS_CASES)/buffer_swapped.out 2>&1
	grep -q '^FAIL unit_counts: buffers [0-9]* against' $(UNITS_CASES)/buffer_swapped.out
	sed '/^endmodule/d' $(UNITS_NETLIST) > $(UNITS_CASES)/cut_short.v
	! $(call unit_counts,$(UNITS_CASES)/cut_short.v) > $(UNITS_CASES)/cut_short.out 2>&1
	grep -q '^FAIL unit_counts: .*ends without endmodule' $(UNITS_CASES)/cut_short.out
	! $(call unit_counts,$(UNITS_CASES)/missing.v) > $(UNITS_CASES)/missing.out 2>&1
	grep -q '^FAIL unit_counts: .*No such file' $(UNITS_CASES)/missing.out
	@echo "units-cases: all four bad netlists were refused"
