# Gambrel-JF build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
TOP := gambrel_jf
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
EARLY_JOBS ?= $(SIGNOFF_JOBS)

# Testbench
# tb/gambrel_jf_tb.sv stays as frozen at release 1.3, and the changes since then are one patch,
# applied to a copy that the simulator and the sign-off command run.
BENCH_FROZEN := tb/gambrel_jf_tb.sv
BENCH_PATCH := tb/gambrel_jf_tb.patch
BENCH_COPY_DIR := $(BUILD)/src
BENCH_SOURCES := $(BENCH_COPY_DIR)/$(BENCH_FROZEN)

# Tool command lines live in tools/
include tools/tools.mk
include model/model.mk

.PHONY: help test signoff-bench early check-floorplan check-straps chip-route check-vt scan-shift picture layout signoff clean \
	testbench-record testbench-record-test clock-report handoff-check integration-tables

help:
	@echo "make model            reference model, case files and model self-check"
	@echo "make bench            testbench runs on the RTL"
	@echo "make bench-lanes18    testbench runs on the 18-lane build, outside sign-off"
	@echo "make four-state       four-state simulation of the workload and reset runs"
	@echo "make four-state-lanes18  the same on the 18-lane build"
	@echo "make bench-cfg-port   register port bench: requests held through a configuration reset, and power-ups"
	@echo "make bench-cfg-port-lanes18  the same on the 18-lane build"
	@echo "make four-state-cfg-port  the register port bench in four states (also four-state-cfg-port-lanes18)"
	@echo "make synth            synthesis to $(BUILD)/synth/$(TOP).v"
	@echo "make synth-lanes18    trial synthesis of the 18-lane build"
	@echo "make layout           floorplan, power grid, placement, clock tree, routing, ECO and finish"
	@echo "make handoff          GDS, LEF, Liberty, netlists, SPEF and SDC in $(BUILD)/handoff"
	@echo "make handoff-check    read every hand-off view back as a chip team would"
	@echo "make handoff-update   copy the abstract and timing models into handoff/ for a release"
	@echo "make file-clock-arrival  register file clock pins against their band (FILE_CLOCK_CORNER=SS or FF)"
	@echo "make clock-report     clock insertion delay and skew at each corner"
	@echo "make integration-tables  pin and clock tables of the integration notes"
	@echo "make check-flow       the flow's own stop conditions on the finished layout"
	@echo "make check-floorplan  outline, pins, macros, layers and scan chains of the finished layout"
	@echo "make decap-capacitance  each decap master's capacitance at TT by circuit simulation, and the layout's total"
	@echo "make drc-rules        the kit's DRC deck rule by rule on fixed windows of the finished GDS"
	@echo "make drc-compare      that count against an earlier layout's (DRC_BEFORE=folder DRC_BEFORE_DEF=def)"
	@echo "make decap-report     decap count, area and share of the finished layout by unit region and 20 um tile"
	@echo "make check-straps     an M5 strap of each rail in every raw store channel of the finished layout"
	@echo "make chip-route       route every port of the hand-off abstract from outside the block"
	@echo "make picture          picture of the finished layout, cells coloured by unit, in $(BUILD)/picture"
	@echo "make scan-shift       scan shift simulation through every chain"
	@echo "make equivalence      synthesized netlist against the RTL"
	@echo "make regfile-gate     register file wrapper with its clock gates working and held open"
	@echo "make bench-src        the testbench patch applied to a copy of the frozen testbench in $(BENCH_COPY_DIR)"
	@echo "make test             what CI runs"
	@echo "make signoff          every stage from a clean build, then the sign-off command"
	@echo "make testbench-record SIGNOFF_NAME=... SIGNOFF_LAYOUT=... SIGNOFF_COMMIT=...  runs/testbench.rst from a sign-off folder"

# Layout through finish
layout: finish

# Patched copy of the frozen testbench
# The copy is rebuilt only when the content of the patch or of the bench changes. A hunk that needs an
# offset or fuzz stops the build, because the change must land exactly on the lines it was written for.
.PHONY: bench-src
bench-src: $(BENCH_SOURCES)

$(BENCH_COPY_DIR)/inputs.sha: $(BENCH_PATCH) $(BENCH_FROZEN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BENCH_PATCH) $(BENCH_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bench-src: patch or bench changed"; fi

$(BENCH_SOURCES): $(BENCH_COPY_DIR)/inputs.sha
	@rm -rf $(BENCH_COPY_DIR)/new
	@mkdir -p $(BENCH_COPY_DIR)/new/$(dir $(BENCH_FROZEN))
	@cp $(BENCH_FROZEN) $(BENCH_COPY_DIR)/new/$(BENCH_FROZEN)
	@echo "bench-src: applying $(BENCH_PATCH) to a copy of $(BENCH_FROZEN)"
	@patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(BENCH_COPY_DIR)/new \
		< $(BENCH_PATCH) > $(BENCH_COPY_DIR)/patch.log 2>&1 \
		|| { cat $(BENCH_COPY_DIR)/patch.log; echo "bench-src: FAIL, $(BENCH_PATCH) does not apply cleanly"; exit 1; }
	@cat $(BENCH_COPY_DIR)/patch.log
	@if grep -qiE "offset|fuzz|reversed|skipping|failed" $(BENCH_COPY_DIR)/patch.log; then \
		echo "bench-src: FAIL, $(BENCH_PATCH) applies only with an offset or fuzz"; exit 1; fi
	@mkdir -p $(@D)
	@mv $(BENCH_COPY_DIR)/new/$(BENCH_FROZEN) $@
	@rm -rf $(BENCH_COPY_DIR)/new

# Sign-off command on the sources alone
signoff-bench: $(BENCH_SOURCES)
	@mkdir -p $(BUILD)/signoff
	@echo "signoff-bench: lock, design, bench, coverage and mutants at $(SIGNOFF_JOBS) jobs, log in $(BUILD)/signoff/bench.log"
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/bench | tee $(BUILD)/signoff/bench.log

# Constraints and taps on the placed layout
early: $(BUILD)/place/4_place.def
	@mkdir -p $(BUILD)/signoff
	@echo "early: constraints and taps on $< at $(EARLY_JOBS) jobs, log in $(BUILD)/signoff/early.log"
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) --early $< -j $(EARLY_JOBS) --out $(BUILD)/signoff/early \
		| tee $(BUILD)/signoff/early.log

# Own checks on the finished layout
CHECK_FLOORPLAN_FLAGS ?=

check-floorplan: $(BUILD)/finish/$(TOP).def
	$(PNR_TCL) scripts/check_floorplan.tcl -scan $< $(CHECK_FLOORPLAN_FLAGS)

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

# Clock insertion delay and skew, one corner per session
CLOCK_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clock_$(corner).tsv)

clock-report: $(CLOCK_REPORTS)
	@cat $^ | sort -u -r | column -t

$(HANDOFF_DIR)/clock_%.tsv: scripts/clock_report.tcl flow/settings.tcl $(BUILD)/finish/$(TOP).odb \
                            $(HANDOFF_PARASITICS) $(HANDOFF_DIR)/$(TOP)_func_%.sdc
	@set -o pipefail; $(PNR_TCL) scripts/clock_report.tcl $* $(BUILD)/finish/$(TOP).odb $(HANDOFF_PARASITICS) \
	    $(HANDOFF_DIR)/$(TOP)_func_$*.sdc $@ 2>&1 | tee $(HANDOFF_DIR)/clock_$*.log | grep --line-buffered "^clock_report:"

# Read-back of the hand-off views
# The netlist, SPEF and SDCs are timed in OpenSTA, as sign-off times them. The router's timer takes the
# early arrival of an output delay's reference pin for setup, and read sign-off 3's worst setup at FF
# 10.7 ps lower. Each view can be swapped for another file, such as HANDOFF_CHECK_LEF=bad.lef, to see
# the check fail.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_CHECK_GDS ?= $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
HANDOFF_CHECK_SPEF ?= $(HANDOFF_PARASITICS)
HANDOFF_CHECK_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_LIB_SS ?= $(HANDOFF_DIR)/$(TOP)_SS.lib
HANDOFF_CHECK_LIB_TT ?= $(HANDOFF_DIR)/$(TOP)_TT.lib
HANDOFF_CHECK_LIB_FF ?= $(HANDOFF_DIR)/$(TOP)_FF.lib
HANDOFF_CHECK_MODES ?= func shift
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_CHECK_TOLERANCE ?= 2
HANDOFF_CHECK_REFERENCE ?= runs/signoff-15-slack.txt
HANDOFF_CHECK_TIMING := $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
                          $(HANDOFF_CHECK_DIR)/timing_$(mode)_$(corner).tsv))
HANDOFF_CHECK_MODELS := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(corner).passed)
HANDOFF_CHECK_LIBERTY := $(HANDOFF_CHECK_DIR)/liberty
HANDOFF_CHECK_SEQUENTIAL := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),\
                              $(HANDOFF_CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
PYTHON_EXE ?= python3
STA ?= sta
STA_THREADS ?= 4
STA_TCL = sta_tcl() { PNR_ARGS="$${*:2}" $(STA) -no_init -no_splash -threads $(STA_THREADS) -exit "$$1"; }; sta_tcl

.PHONY: handoff-check-layout handoff-check-timing handoff-check-model
handoff-check: handoff-check-layout handoff-check-timing handoff-check-model
	@echo "handoff_check: PASS, every view read back"

handoff-check-layout: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "handoff_check: layout, log in $(HANDOFF_CHECK_DIR)/layout.log"
	@set -o pipefail; $(PYTHON_EXE) scripts/check_handoff_layout.py --top $(TOP) --lef $(HANDOFF_CHECK_LEF) \
	    --gds $(HANDOFF_CHECK_GDS) --netlist $(HANDOFF_CHECK_NETLIST) --power-netlist $(HANDOFF_DIR)/$(TOP)_power.v \
	    --def $(BUILD)/finish/$(TOP).def 2>&1 | tee $(HANDOFF_CHECK_DIR)/layout.log | grep --line-buffered "^handoff_check:"

handoff-check-timing: $(HANDOFF_CHECK_TIMING)

# Copy the kit's sequential Liberty without the clock gates' conditions
# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, so in shift
# mode the kit's Liberty as shipped left 22,498 gated registers untimed. The copy drops the when condition
# of each gate's clock-to-output arc, as sign-off's copy does.
$(HANDOFF_CHECK_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '$$0 ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { next } \
	     { previous = $$0; print }' $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" = 10 || { echo "handoff_check: $@ did not lose exactly 10 conditions"; exit 1; }

$(HANDOFF_CHECK_DIR)/timing_%.tsv: handoff $(HANDOFF_CHECK_SEQUENTIAL) FORCE
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	echo "handoff_check: timing $$mode $$corner, log in $(HANDOFF_CHECK_DIR)/timing_$*.log"; \
	set -o pipefail; $(STA_TCL) scripts/check_handoff_timing.tcl $$mode $$corner $(HANDOFF_CHECK_NETLIST) \
	    $(HANDOFF_CHECK_SPEF) $(HANDOFF_CHECK_SDC_DIR)/$(TOP)_$*.sdc $(HANDOFF_CHECK_REFERENCE) $@ \
	    $(HANDOFF_CHECK_TOLERANCE) $(HANDOFF_CHECK_LIBERTY) 2>&1 | tee $(HANDOFF_CHECK_DIR)/timing_$*.log \
	    | grep --line-buffered "^handoff_check:"

handoff-check-model: $(HANDOFF_CHECK_MODELS)

$(HANDOFF_CHECK_DIR)/model_%.passed: $(HANDOFF_CHECK_DIR)/timing_func_%.tsv $(HANDOFF_DIR)/clock_%.tsv FORCE
	@rm -f $@
	@echo "handoff_check: model $*, log in $(HANDOFF_CHECK_DIR)/model_$*.log"
	@set -o pipefail; $(STA_TCL) scripts/check_handoff_model.tcl $* $(HANDOFF_CHECK_LIB_$*) tests/handoff/top.v \
	    tests/handoff/top.sdc $(HANDOFF_DIR)/clock_$*.tsv $< $(HANDOFF_CHECK_TOLERANCE) $(HANDOFF_CHECK_LIBERTY) 2>&1 \
	    | tee $(HANDOFF_CHECK_DIR)/model_$*.log | grep --line-buffered "^handoff_check:"
	@touch $@

# Committed hand-off views
# handoff/ keeps the abstract and the three timing models of the released layout, as make handoff
# wrote them, and sign-off compares them with the views rebuilt from the layout that it judges.
HANDOFF_COMMITTED := $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib)

.PHONY: handoff-update
handoff-update: handoff
	@mkdir -p handoff
	@for view in $(HANDOFF_COMMITTED); do cp $(HANDOFF_DIR)/$$view handoff/$$view; echo "handoff-update: handoff/$$view"; done

# Decap count, area and share of the finished layout, by block, unit region and 20 um tile
DECAP_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                $(foreach flavor,R L SL,asap7sc7p5t_28_$(flavor)_1x_220121a.lef) fakeregfile_128x64.lef)

.PHONY: decap-report
decap-report: $(BUILD)/finish/$(TOP).def
	@mkdir -p $(BUILD)/decap
	@echo "decap-report: log in $(BUILD)/decap/decap_report.log"
	@set -o pipefail; $(PYTHON_EXE) scripts/decap_report.py $< $(DECAP_LEFS) --tiles $(BUILD)/decap/tiles.tsv 2>&1 \
	    | tee $(BUILD)/decap/decap_report.log | grep --line-buffered "^decap_report:"

# Capacitance of the kit's decap masters at TT, and the finished layout's total
DECAP_DIR := $(BUILD)/decap

.PHONY: decap-capacitance
decap-capacitance: $(BUILD)/finish/$(TOP).def
	@mkdir -p $(DECAP_DIR)
	@set -o pipefail; $(PYTHON_EXE) scripts/decap_capacitance.py $(DECAP_DIR) --def $(BUILD)/finish/$(TOP).def 2>&1 \
	    | tee $(DECAP_DIR)/decap_capacitance.log | grep --line-buffered "^decap_capacitance:"

# Rule-by-rule DRC with the kit's deck on fixed windows, and a comparison with an earlier layout
DRC_RULES_DIR := $(BUILD)/drc_rules
DRC_BEFORE ?=
DRC_BEFORE_DEF ?=
DRC_LEFS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: drc-rules drc-compare
drc-rules: $(DRC_RULES_DIR)/rules.tsv

$(DRC_RULES_DIR)/rules.tsv: $(BUILD)/finish/$(TOP).gds scripts/drc_rules.sh scripts/drc_report.py
	scripts/drc_rules.sh $< $(DRC_RULES_DIR)

drc-compare: $(DRC_RULES_DIR)/rules.tsv
	@test -n "$(DRC_BEFORE)" && test -n "$(DRC_BEFORE_DEF)" || \
	    { echo "drc_compare: set DRC_BEFORE=folder and DRC_BEFORE_DEF=layout.def"; exit 1; }
	$(PYTHON_EXE) scripts/drc_compare.py --before $(DRC_BEFORE) --after $(DRC_RULES_DIR) \
	    --before-def $(DRC_BEFORE_DEF) --after-def $(BUILD)/finish/$(TOP).def $(addprefix --lef ,$(DRC_LEFS))

# File clock pin arrival against the register mean, one corner a session
FILE_CLOCK_CORNER ?= SS

.PHONY: file-clock-arrival
file-clock-arrival: $(BUILD)/finish/$(TOP).odb $(HANDOFF_PARASITICS) $(HANDOFF_DIR)/$(TOP)_func_$(FILE_CLOCK_CORNER).sdc
	@mkdir -p $(BUILD)/file_clock
	@set -o pipefail; $(PNR_TCL) scripts/file_clock_arrival.tcl $(FILE_CLOCK_CORNER) $^ \
	    $(BUILD)/file_clock/file_clock_$(FILE_CLOCK_CORNER).tsv 2>&1 \
	    | tee $(BUILD)/file_clock/file_clock_$(FILE_CLOCK_CORNER).log | grep --line-buffered "^file_clock_arrival:\|^Error"

# Pin and clock tables of the integration notes, from the finished layout
integration-tables: $(BUILD)/finish/$(TOP).def $(BUILD)/place/scan_chains.txt $(CLOCK_REPORTS)
	$(PYTHON_EXE) scripts/integration_tables.py --def $(BUILD)/finish/$(TOP).def --chains $(BUILD)/place/scan_chains.txt \
	    --clocks $(CLOCK_REPORTS) --update doc/integration.rst

# Continuous integration
# One make runs every part, in three lanes side by side, so no two makes ever rewrite a stage's
# digest at once. The function lane takes 3 threads, the layout lane 8 (placement, the clock tree,
# routing and the ECO set that count themselves) and then 4 for each check in turn, and the side
# lane 4. That is 15 while the clock tree, routing and ECO run beside the early run, and at most
# 12 otherwise. The early run needs 4 jobs, because at 3 it runs its two audits one after the other.
TEST_DIR := $(BUILD)/test
TEST_JOBS := 8
TEST_SIGNOFF_JOBS := 3
TEST_EARLY_JOBS := 4
TEST_PARTS := model signoff-bench bench-lanes18 regfile-gate regfile-gate-fault layout check-flow check-floorplan check-vt decap-report early equivalence \
              bench-cfg-port bench-cfg-port-lanes18 four-state-cfg-port four-state-cfg-port-lanes18

test:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	@date +%s > $(TEST_DIR)/start
	@echo "test: $(words $(TEST_PARTS)) parts in three lanes, up to $(TEST_JOBS) jobs, started $$(date '+%F %T')"
	@status=0; $(MAKE) --no-print-directory -k -j $(TEST_JOBS) --output-sync=line \
		SIGNOFF_JOBS=$(TEST_SIGNOFF_JOBS) EARLY_JOBS=$(TEST_EARLY_JOBS) test-lanes || status=$$?; \
	failed=""; \
	echo "test: summary, $$(( $$(date +%s) - $$(cat $(TEST_DIR)/start) )) s in all, ended $$(date '+%F %T')"; \
	for part in $(TEST_PARTS); do \
		if [ -f $(TEST_DIR)/$$part.pass ]; then \
			printf "  %-16s pass  done after %4d s\n" $$part $$(cat $(TEST_DIR)/$$part.pass); \
		else \
			printf "  %-16s FAIL  (or not run, as a part it needs failed)\n" $$part; failed="$$failed $$part"; \
		fi; \
	done; \
	echo "$$(( $(words $(TEST_PARTS)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "test: FAIL in$$failed"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "test: FAIL, make ended with status $$status"; exit 1; fi

# Lanes
.PHONY: test-lanes test-lane-function test-lane-layout test-lane-side
test-lanes: test-lane-function test-lane-layout test-lane-side
test-lane-function: test-signoff-bench
test-lane-layout: test-layout .WAIT test-check-flow .WAIT test-equivalence .WAIT test-check-floorplan test-check-vt test-decap-report
test-lane-side: test-model test-bench-lanes18 test-regfile-gate test-regfile-gate-fault .WAIT test-bench-cfg-port \
                .WAIT test-bench-cfg-port-lanes18 .WAIT test-four-state-cfg-port .WAIT test-four-state-cfg-port-lanes18 .WAIT test-early

# Mark a part passed with its time into the run
define test_part
.PHONY: test-$(1)
test-$(1): $(1)
	@echo $$$$(( $$$$(date +%s) - $$$$(cat $(TEST_DIR)/start) )) > $(TEST_DIR)/$(1).pass
	@echo "test: $(1) passed after $$$$(cat $(TEST_DIR)/$(1).pass) s"
endef
$(foreach part,$(TEST_PARTS),$(eval $(call test_part,$(part))))

# Whole sign-off from a clean build
signoff:
	rm -rf $(addprefix $(BUILD)/,src synth floorplan power_grid place cts route eco finish handoff scan_shift)
	$(MAKE) layout bench-src
	$(MAKE) check-flow check-floorplan check-straps check-vt decap-report decap-capacitance scan-shift four-state equivalence handoff
	$(MAKE) chip-route bench-lanes18 four-state-lanes18 bench-cfg-port bench-cfg-port-lanes18 four-state-cfg-port four-state-cfg-port-lanes18
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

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
