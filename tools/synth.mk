# Synthesis and equivalence

ifndef SYNTH
include tools/tools.mk
endif

.PHONY: synth equiv equiv-place eco-synth FORCE

# Sources, in compile order from the file list
SYNTH_FILE_LIST ?= rtl/files.f
SYNTH_SOURCES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(SYNTH_FILE_LIST))

# Slow-corner Liberty of the three flavours and the macros, for stamps and for the equivalence check, which
# must know every cell that the layout may add
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
    $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256,$(SYNTH_LIB_DIR)/$(macro).lib)

# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they change
define update_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/line_scheduler.v
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc constraints/common.sdc $(SYNTH_FILE_LIST) $(SYNTH_SOURCES)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$(SYNTH) --version; echo threads $(SYNTH_THREADS),\
	    $(SYNTH_INPUTS) $(SYNTH_LIBERTY))

$(SYNTH_NETLIST) $(SYNTH_DIR)/line_scheduler.sdc &: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(SYNTH_FILE_LIST) $(SYNTH_DIR) $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	sed -e '/^source .*common\.sdc/{r constraints/common.sdc' -e 'd}' constraints/func.sdc \
	    > $(SYNTH_DIR)/line_scheduler.sdc
	@cat $(SYNTH_DIR)/counts.rpt

# Equivalence of a netlist with the RTL
# A netlist with stitched scan chains (EQUIV_SCAN=1) is compared with scan_en held low and scan_out taken off
# both designs, since the RTL leaves the chains open.
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NETLIST ?= $(EQUIV_SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_ROOT ?= build/equiv
EQUIV_DIR = $(EQUIV_ROOT)/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_INPUTS = $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST) tools/equiv_job.tcl tools/strip_outputs.tcl $(SYNTH_FILE_LIST) \
    $(SYNTH_SOURCES)
EQUIV_REMOVE = $(if $(filter 1,$(EQUIV_SCAN)),scan_out)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_SYNTH_NETLIST) $(EQUIV_NETLIST) FORCE
	$(call update_stamp,$(EQUIV) --version; echo scan $(EQUIV_SCAN) threads $(EQUIV_THREADS),\
	    $(EQUIV_INPUTS) $(SYNTH_LIBERTY))

# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder
# with its inputs copied one level below.
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $@
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top line_scheduler $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVE)) \
	    --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(SYNTH_SOURCES)
	$(if $(EQUIV_REMOVE),tclsh tools/strip_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v line_scheduler \
	    $(EQUIV_REMOVE),cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v)
	tclsh tools/equiv_job.tcl $(EQUIV_DIR)/job.yaml $(realpath $(EQUIV_STAGES)) $(EQUIV_THREADS) \
	    $(EQUIV_BUDGET_S) $(if $(EQUIV_REMOVE),1,0) $(EQUIV_DIR)/in/reference.findings $(SYNTH_LIBERTY)
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; exit 1; }
	@grep Verdict $(EQUIV_DIR)/eqcheck.out
	cp $(EQUIV_DIR)/inputs.sha256 $@

# The placed netlist, with its scan chains stitched
PLACED_NETLIST ?= build/flow/3_place.v

equiv-place:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

FORCE:

# Synthesis of the ECO's patched copy of the RTL, with the same script and settings
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/line_scheduler.v
ECO_FILE_LIST := build/eco/rtl/files.f

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_FILE_LIST) FORCE
	$(call update_stamp,$(SYNTH) --version; echo threads $(SYNTH_THREADS),\
	    tools/synth.tcl constraints/func.sdc constraints/common.sdc $(ECO_FILE_LIST) \
	    $$(sed -e 's@//.*@@' -e 's@#.*@@' $(ECO_FILE_LIST)) $(SYNTH_LIBERTY))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(ECO_FILE_LIST) $(ECO_SYNTH_DIR) $(SYNTH_THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/counts.rpt

# Synthesis of the 900 MHz grade's patched copy of the RTL, with the same script and the grade's functional
# constraints
GRADE_SYNTH_DIR := build/grade_900/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/line_scheduler.v
GRADE_FILE_LIST := build/grade_900/rtl/files.f
GRADE_SYNTH_SDC := constraints/grade_900/func.sdc
GRADE_SYNTH_SDC_FILES := $(GRADE_SYNTH_SDC) constraints/grade_900/core_clock.sdc constraints/common.sdc \
    grade_900/design.json

.PHONY: grade-synth

grade-synth: $(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_DIR)/inputs.sha256: $(GRADE_FILE_LIST) FORCE
	$(call update_stamp,$(SYNTH) --version; echo threads $(SYNTH_THREADS),\
	    tools/synth.tcl $(GRADE_SYNTH_SDC_FILES) $(GRADE_FILE_LIST) \
	    $$(sed -e 's@//.*@@' -e 's@#.*@@' $(GRADE_FILE_LIST)) $(SYNTH_LIBERTY))

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(GRADE_FILE_LIST) $(GRADE_SYNTH_DIR) $(SYNTH_THREADS) $(GRADE_SYNTH_SDC) \
	    > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(GRADE_SYNTH_DIR)/counts.rpt
