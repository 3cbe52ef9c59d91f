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

.PHONY: help test signoff-bench early check-floorplan check-vt scan-shift picture layout signoff clean \
        clock-report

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
	@echo "make clock-report     clock insertion delay and skew at each corner"
	@echo "make check-flow       the flow's own stop conditions on the finished layout"
	@echo "make check-floorplan  outline, pins, macros, layers and scan chains of the finished layout"
	@echo "make scan-shift       scan shift simulation through every chain"
	@echo "make equivalence      synthesized netlist against the RTL"
	@echo "make test             what CI runs"
	@echo "make signoff          every stage from a clean build, then the sign-off command"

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

check-vt: $(BUILD)/finish/$(TOP).def
	tclsh scripts/vt_mix.tcl $<

scan-shift: $(BUILD)/finish/$(TOP).v $(BUILD)/place/scan_chains.txt
	scripts/scan_shift.sh $^ $(BUILD)/scan_shift

picture: $(BUILD)/finish/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/finish/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Clock insertion delay and skew, one corner per session
CLOCK_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clock_$(corner).tsv)

clock-report: $(CLOCK_REPORTS)
	@cat $^ | sort -u -r | column -t

$(HANDOFF_DIR)/clock_%.tsv: scripts/clock_report.tcl flow/settings.tcl $(BUILD)/finish/$(TOP).odb \
                            $(HANDOFF_PARASITICS) $(HANDOFF_DIR)/$(TOP)_func.sdc
	@set -o pipefail; $(PNR_TCL) scripts/clock_report.tcl $* $(BUILD)/finish/$(TOP).odb $(HANDOFF_PARASITICS) \
	    $(HANDOFF_DIR)/$(TOP)_func.sdc $@ 2>&1 | tee $(HANDOFF_DIR)/clock_$*.log | grep --line-buffered "^clock_report:"

# Continuous integration
test: model signoff-bench bench-lanes18 layout check-flow check-floorplan check-vt early equivalence

# Whole sign-off from a clean build
signoff:
	rm -rf $(addprefix $(BUILD)/,synth floorplan power_grid place cts route eco finish handoff scan_shift)
	$(MAKE) layout
	$(MAKE) check-flow check-floorplan check-vt scan-shift four-state equivalence handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/*
