# Gambrel-JF build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
TOP := gambrel_jf
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4

# Tool command lines live in tools/
include tools/tools.mk
include model/model.mk

.PHONY: help test signoff-bench early check-floorplan check-straps chip-route check-vt scan-shift picture layout signoff clean \
	testbench-record testbench-record-test

help:
	@echo "make model            reference model, case files and model self-check"
	@echo "make bench            testbench runs on the RTL"
	@echo "make bench-lanes18    testbench runs on the 18-lane build, outside sign-off"
	@echo "make four-state       four-state simulation of the workload and reset runs"
	@echo "make four-state-lanes18  the same on the 18-lane build"
	@echo "make synth            synthesis to $(BUILD)/synth/$(TOP).v"
	@echo "make synth-lanes18    trial synthesis of the 18-lane build"
	@echo "make layout           floorplan, power grid, placement, clock tree, routing, ECO and finish"
	@echo "make handoff          GDS, LEF, Liberty, netlists, SPEF and SDC in $(BUILD)/handoff"
	@echo "make check-flow       the flow's own stop conditions on the finished layout"
	@echo "make check-floorplan  outline, pins, macros, layers and scan chains of the finished layout"
	@echo "make check-straps     an M5 strap of each rail in every raw store channel of the finished layout"
	@echo "make chip-route       route every port of the hand-off abstract from outside the block"
	@echo "make picture          picture of the finished layout, cells coloured by unit, in $(BUILD)/picture"
	@echo "make scan-shift       scan shift simulation through every chain"
	@echo "make equivalence      synthesized netlist against the RTL"
	@echo "make test             what CI runs"
	@echo "make signoff          every stage from a clean build, then the sign-off command"
	@echo "make testbench-record SIGNOFF_NAME=... SIGNOFF_LAYOUT=... SIGNOFF_COMMIT=...  runs/testbench.rst from a sign-off folder"

# Layout through finish
layout: finish

# Sign-off command on the sources alone
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# Constraints and taps on the placed layout
early: $(BUILD)/place/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# Own checks on the finished layout
check-floorplan: $(BUILD)/finish/$(TOP).def
	$(PNR_TCL) scripts/check_floorplan.tcl -scan $<

# Pin access from a chip's top
chip-route: $(BUILD)/handoff/$(TOP).lef
	@mkdir -p $(BUILD)/chip_route
	@echo "chip-route: log in $(BUILD)/chip_route/chip_route.log"
	@set -o pipefail; $(PNR_TCL) scripts/chip_route.tcl $< 2>&1 \
	    | tee $(BUILD)/chip_route/chip_route.log | grep --line-buffered "^chip_route:"

check-straps: $(BUILD)/finish/$(TOP).def
	scripts/channel_straps.py $< $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

check-vt: $(BUILD)/finish/$(TOP).def
	tclsh scripts/vt_mix.tcl $<

scan-shift: $(BUILD)/finish/$(TOP).v $(BUILD)/place/scan_chains.txt
	scripts/scan_shift.sh $^ $(BUILD)/scan_shift

# Layout picture
# flow/picture.tcl gives each cell of the layout its unit and writes a drawing list, which
# flow/picture.py draws in KLayout, each on one thread. PICTURE_DEF may name another layout.
PICTURE_DEF ?= $(BUILD)/finish/$(TOP).def
PICTURE_PNG ?= $(BUILD)/picture/$(TOP).png
PICTURE_DRAWING := $(BUILD)/picture/drawing.txt

picture: $(PICTURE_DEF)
	@mkdir -p $(BUILD)/picture
	@echo "picture: log in $(BUILD)/picture/picture.log"
	@set -o pipefail; PICTURE_DEF=$< PICTURE_DRAWING=$(PICTURE_DRAWING) \
	    openroad -no_splash -no_init -threads 1 -exit flow/picture.tcl 2>&1 \
	    | tee $(BUILD)/picture/picture.log | grep --line-buffered "^picture:"
	@PICTURE_DRAWING=$(PICTURE_DRAWING) PICTURE_PNG=$(PICTURE_PNG) OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 \
	    klayout -b -r flow/picture.py

# Continuous integration
test: model signoff-bench bench-lanes18 layout check-flow check-floorplan check-vt early equivalence

# Whole sign-off from a clean build
signoff:
	rm -rf $(addprefix $(BUILD)/,synth floorplan power_grid place cts route eco finish handoff scan_shift)
	$(MAKE) layout
	$(MAKE) check-flow check-floorplan check-straps check-vt scan-shift four-state equivalence handoff
	$(MAKE) chip-route
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# Testbench record from a sign-off folder
# The record names its run, so the name, the layout time and the flow commit must be given.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_NAME ?=
SIGNOFF_LAYOUT ?=
SIGNOFF_COMMIT ?=
SIGNOFF_DATE ?=
RECORD_DIR := $(BUILD)/testbench_record
RECORD_RUNS := $(patsubst +test=%,%,$(BENCH_RUNS))

testbench-record-test:
	@mkdir -p $(RECORD_DIR)
	@set -o pipefail; tclsh scripts/testbench_record.test.tcl $(SIGNOFF_RUN) $(RECORD_DIR)/test "$(RECORD_RUNS)" \
		| tee $(RECORD_DIR)/check.log

testbench-record: testbench-record-test
	@test -n "$(SIGNOFF_NAME)" || { echo "testbench-record: set SIGNOFF_NAME"; exit 1; }
	@test -n "$(SIGNOFF_LAYOUT)" || { echo "testbench-record: set SIGNOFF_LAYOUT"; exit 1; }
	@test -n "$(SIGNOFF_COMMIT)" || { echo "testbench-record: set SIGNOFF_COMMIT"; exit 1; }
	tclsh scripts/testbench_record.tcl -name "$(SIGNOFF_NAME)" -layout "$(SIGNOFF_LAYOUT)" -commit "$(SIGNOFF_COMMIT)" \
		$(if $(SIGNOFF_DATE),-date "$(SIGNOFF_DATE)") -runs "$(RECORD_RUNS)" -check $(RECORD_DIR)/check.log \
		$(SIGNOFF_RUN) > $(RECORD_DIR)/testbench.rst
	mv $(RECORD_DIR)/testbench.rst runs/testbench.rst
	@echo "testbench-record: wrote runs/testbench.rst"

clean:
	rm -rf $(BUILD)/*
