# line_scheduler: RTL to placed database, models and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

CONFIG := signoff/line_scheduler.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include tools/synth.mk
include flow/flow.mk

.PHONY: all model bench mutants early check-floorplan ci signoff clean

all: place

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Function checks of the sign-off command on the RTL and the bench
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early build/flow/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: mutants ci-place equiv-place early check-floorplan check-floorplan-cases

signoff: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*

# README picture of the placed design, written by flow/picture.tcl
.PHONY: picture
picture: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.25 \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > build/picture.log 2>&1 || { tail -n 20 build/picture.log; exit 1; }
