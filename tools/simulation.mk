# Simulation targets

BENCH_TOP := gambrel_jf_tb
BENCH_DIR := build/bench
STDCELL_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN_SOURCES := $(sort $(wildcard rtl/*.v)) tb/models/fakeregfile_128x64.v $(STDCELL_SEQ_MODEL)
CORE_PERIOD_NS := 0.7127
SIM_THREADS := 4

BENCH_RUNS := \
	+test=workload \
	+test=seam \
	+test=edges \
	+test=extremes \
	+test=settings \
	+test=spacing \
	+test=broken \
	+test=core_reset \
	+test=cfg_reset \
	+test=registers \
	+test=jet_enable \
	+test=sample_edge

FOUR_STATE_RUNS := +test=workload +test=core_reset +test=jet_enable +test=sample_edge
FOUR_STATE_SEED := 1
SIMULATOR ?= poppy

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(BENCH_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN

# Build the bench
$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) $(DESIGN_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@for file in $^; do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(BENCH_DIR)/obj
	@echo "building the bench in $(BENCH_DIR)/obj"
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $^ > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run every entry of a bench build and require BENCH PASS as the last line before the simulator's trailer
# $(1) is the build folder, which holds the bench in obj/ and gets one log per run.
define run_bench
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		log=$(1)/$$(echo $${run#+} | tr '=' '_').log; \
		start=$$(date +%s.%N); \
		$(1)/obj/$(BENCH_TOP) $$run +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { exit } { line = $$0 } END { print line }' $$log); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			printf "%-22s pass  %6.2f s\n" "$$run" $$seconds; \
		else \
			printf "%-22s FAIL  %6.2f s  (exit %s, last line: %s) see %s\n" "$$run" $$seconds $$status "$$verdict" $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	printf "bench total %.2f s, %d of %d runs failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed $(words $(BENCH_RUNS)); \
	test $$failed -eq 0
endef

.PHONY: bench
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	$(call run_bench,$(BENCH_DIR))

# Build the bench around the 18-lane design, outside sign-off
# Sign-off takes no bench that overrides a parameter of the design, so only a copy of the bench
# in the build folder hands its lane count down to the design.
BENCH18_DIR := build/bench-lanes18
BENCH18_PERIOD := 280
BENCH18_INSTANCE := gambrel_jf \#(.LANES(LANES)) dut (

$(BENCH18_DIR)/$(notdir $(BENCH_SOURCES)): $(BENCH_SOURCES)
	@mkdir -p $(BENCH18_DIR)
	sed 's/^  gambrel_jf dut ($$/  $(BENCH18_INSTANCE)/' $< > $@
	@test $$(grep -cF '$(BENCH18_INSTANCE)' $@) -eq 1 || { echo "bench-lanes18: no single design instance to hand the lane count to in $<"; rm -f $@; exit 1; }

$(BENCH18_DIR)/obj/$(BENCH_TOP): $(BENCH18_DIR)/$(notdir $(BENCH_SOURCES)) $(DESIGN_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@for file in $^; do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(BENCH18_DIR)/obj
	@echo "building the 18-lane bench in $(BENCH18_DIR)/obj"
	verilator $(VERILATOR_FLAGS) -GLANES=18 -Mdir $(BENCH18_DIR)/obj -o $(BENCH_TOP) $^ > $(BENCH18_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH18_DIR)/build.log; exit 1; }

# Run every entry at 18 lanes, then require the period in the workload's figure
.PHONY: bench-lanes18
bench-lanes18: $(BENCH18_DIR)/obj/$(BENCH_TOP)
	$(call run_bench,$(BENCH18_DIR))
	@grep "^FIGURE" $(BENCH18_DIR)/test_workload.log
	@grep -qx "FIGURE cycles_per_event $(BENCH18_PERIOD)" $(BENCH18_DIR)/test_workload.log \
		|| { echo "bench-lanes18: the workload did not give $(BENCH18_PERIOD) cycles per event"; exit 1; }

# Run the chosen entries in the four-state simulator
# $(1) is the build folder with the file list, $(2) more options of the simulator.
define run_four_state
	@failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
		log=$(1)/four_state_$$(echo $${run#+} | tr '=' '_').log; \
		echo "four-state run $$run"; \
		$(SIMULATOR) sim -f $(1)/four_state.f --top $(BENCH_TOP) $(2) --seed $(FOUR_STATE_SEED) \
			--threads $(SIM_THREADS) $$run +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
		verdict=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { exit } { line = $$0 } END { print line }' $$log); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" $$log; then \
			echo "$$run pass"; \
		else \
			echo "$$run FAIL (exit $$status, last line: $$verdict) see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0
endef

$(BENCH_DIR)/four_state.f: $(BENCH_SOURCES) $(DESIGN_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@for file in $^; do test -f $$file || { echo "missing $$file"; exit 1; }; echo $$file; done > $@

$(BENCH18_DIR)/four_state.f: $(BENCH18_DIR)/$(notdir $(BENCH_SOURCES)) $(DESIGN_SOURCES)
	@mkdir -p $(BENCH18_DIR)
	@for file in $^; do test -f $$file || { echo "missing $$file"; exit 1; }; echo $$file; done > $@

.PHONY: four-state four-state-lanes18
four-state: $(BENCH_DIR)/four_state.f
	$(call run_four_state,$(BENCH_DIR),)

four-state-lanes18: $(BENCH18_DIR)/four_state.f
	$(call run_four_state,$(BENCH18_DIR),-G LANES=18)

# Show that the bench fails on a corrupted expected jet word and on shifted rows
# $(1) is the build folder of the bench to try.
define run_bad_input
	@rm -rf $(1)/bad_jets $(1)/bad_rows
	@mkdir -p $(1)/bad_jets $(1)/bad_rows
	@cp tests/cases/workload.* $(1)/bad_jets/
	@cp tests/cases/workload.* $(1)/bad_rows/
	@echo "corrupting the last digit of event 0, word 0 in a copy of the expected jets"
	@awk 'NR == 2 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } { print }' \
		tests/cases/workload.jets.hex > $(1)/bad_jets/workload.jets.hex
	@echo "rotating the rows of event 2 by one row in a copy of the rows"
	@awk 'NR >= 130 && NR <= 193 { row[NR] = $$0; if (NR == 193) { for (i = 131; i <= 193; i++) print row[i]; print row[130] } next } { print }' \
		tests/cases/workload.rows.hex > $(1)/bad_rows/workload.rows.hex
	@failed=0; \
	for copy in bad_jets bad_rows; do \
		log=$(1)/$$copy.log; \
		$(1)/obj/$(BENCH_TOP) +test=workload +cases=$(1)/$$copy +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
		if grep -q "^BENCH FAIL" $$log && grep -q "^ERROR" $$log; then \
			echo "$$copy: the bench fails as it must"; grep -m 1 "^ERROR" $$log; \
		else \
			echo "$$copy: the bench did not fail, see $$log"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
endef

.PHONY: bench-bad-input bench-lanes18-bad-input
bench-bad-input: $(BENCH_DIR)/obj/$(BENCH_TOP)
	$(call run_bad_input,$(BENCH_DIR))

bench-lanes18-bad-input: $(BENCH18_DIR)/obj/$(BENCH_TOP)
	$(call run_bad_input,$(BENCH18_DIR))

# Show that the 18-lane spacing run fails when its odd gap is made even
# Every event then starts on the same pass clock edge, and the run must say so.
.PHONY: bench-lanes18-one-edge
bench-lanes18-one-edge: $(BENCH18_DIR)/obj/$(BENCH_TOP)
	@echo "running the 18-lane spacing run with every gap even"
	@log=$(BENCH18_DIR)/one_edge.log; \
	$(BENCH18_DIR)/obj/$(BENCH_TOP) +test=spacing +phase_step=0 +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	if grep -q "^BENCH FAIL" $$log && grep -q "^ERROR.*one pass clock edge only" $$log; then \
		echo "one_edge: the bench fails as it must"; grep -m 1 "^ERROR" $$log; \
	else \
		echo "one_edge: the bench did not fail, see $$log"; exit 1; \
	fi

# Register file wrapper with its clock gates' test pin low and high
# Stands in for the mutant check on its survivor that holds a file clock gate's test pin at 1 (see
# signoff/pending). The same traffic must give the same read data with the gates open, and a working
# gate must pass an edge on exactly the enabled cycles. With a file model that reads on every edge,
# whatever its enable, the bench must fail: regfile-gate-fault shows that it does.
REGFILE_GATE_DIR := build/regfile_gate
REGFILE_GATE_TOP := regfile_gate_tb
REGFILE_GATE_SOURCES := tests/regfile_gate/regfile_gate_tb.sv rtl/sram_2port.v rtl/clock_gate.v $(STDCELL_SEQ_MODEL)
REGFILE_GATE_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(REGFILE_GATE_TOP) -Wno-fatal -Wno-lint -Wno-style

$(REGFILE_GATE_DIR)/%/obj/$(REGFILE_GATE_TOP): $(REGFILE_GATE_SOURCES) tb/models/fakeregfile_128x64.v \
                                              tests/regfile_gate/reads_every_edge_model.v
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(@D)
	verilator $(REGFILE_GATE_FLAGS) -Mdir $(@D) -o $(REGFILE_GATE_TOP) $(REGFILE_GATE_SOURCES) \
		$(if $(filter fault,$*),tests/regfile_gate/reads_every_edge_model.v,tb/models/fakeregfile_128x64.v) \
		> $(REGFILE_GATE_DIR)/$*/build.log 2>&1 || { tail -n 30 $(REGFILE_GATE_DIR)/$*/build.log; exit 1; }

.PHONY: regfile-gate regfile-gate-fault
regfile-gate: $(REGFILE_GATE_DIR)/model/obj/$(REGFILE_GATE_TOP)
	@log=$(REGFILE_GATE_DIR)/model/run.log; $< > $$log 2>&1; status=$$?; grep -v "^- " $$log; \
	verdict=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { exit } { line = $$0 } END { print line }' $$log); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS" || { echo "regfile-gate: FAIL, see $$log"; exit 1; }; \
	echo "regfile-gate: PASS"

regfile-gate-fault: $(REGFILE_GATE_DIR)/fault/obj/$(REGFILE_GATE_TOP)
	@log=$(REGFILE_GATE_DIR)/fault/run.log; $< > $$log 2>&1; \
	if grep -q "^BENCH FAIL: the read data differ with the gates open" $$log; then \
		echo "regfile-gate-fault: the bench fails on the faulty file model as it must"; \
	else \
		echo "regfile-gate-fault: the bench did not fail on the faulty file model, see $$log"; exit 1; \
	fi

# Register port bench
# A bench of its own drives only the clocks, the resets and the register port, at 36 and 18 lanes.
# The two-state runs deposit a held write in the bridge before each power-up. The four-state
# simulator takes an unknown condition as false, so a power-up that is wholly unknown never lets a
# held request reach the core. The four-state runs therefore start the power-up test from each
# schedule in turn with nothing deposited, and once more with a held write of unknown data.
CFG_PORT_TOP := cfg_port_tb
CFG_PORT_SOURCES := tb/cfg_port_tb.sv
CFG_PORT_DIR := build/cfg-port
CFG_PORT18_DIR := build/cfg-port-lanes18
CFG_PORT_RUNS := +test=held_request +test=power_up
CFG_PORT_SCHEDULES := 0 1 2 3 4 5 6 7
comma := ,
CFG_PORT_FOUR_STATE_RUNS := +test=held_request \
	$(foreach first,$(CFG_PORT_SCHEDULES),+test=power_up$(comma)+power_up_deposit=off$(comma)+first=$(first)) \
	+test=power_up$(comma)+power_up_deposit=unknown_data
CFG_PORT_VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(CFG_PORT_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN

# Build the register port bench
# $(1) is the build folder, $(2) more options of Verilator.
define build_cfg_port
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@for file in $^; do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(1)/obj
	@echo "building the register port bench in $(1)/obj"
	verilator $(CFG_PORT_VERILATOR_FLAGS) $(2) -Mdir $(1)/obj -o $(CFG_PORT_TOP) $^ > $(1)/build.log 2>&1 \
		|| { tail -n 30 $(1)/build.log; exit 1; }
endef

$(CFG_PORT_DIR)/obj/$(CFG_PORT_TOP): $(CFG_PORT_SOURCES) $(DESIGN_SOURCES)
	$(call build_cfg_port,$(CFG_PORT_DIR),)

$(CFG_PORT18_DIR)/obj/$(CFG_PORT_TOP): $(CFG_PORT_SOURCES) $(DESIGN_SOURCES)
	$(call build_cfg_port,$(CFG_PORT18_DIR),-GLANES=18)

.PHONY: bench-cfg-port bench-cfg-port-lanes18 four-state-cfg-port four-state-cfg-port-lanes18
bench-cfg-port bench-cfg-port-lanes18: BENCH_TOP := $(CFG_PORT_TOP)
bench-cfg-port bench-cfg-port-lanes18: BENCH_RUNS := $(CFG_PORT_RUNS)

bench-cfg-port: $(CFG_PORT_DIR)/obj/$(CFG_PORT_TOP)
	$(call run_bench,$(CFG_PORT_DIR))

bench-cfg-port-lanes18: $(CFG_PORT18_DIR)/obj/$(CFG_PORT_TOP)
	$(call run_bench,$(CFG_PORT18_DIR))

# Run the register port entries in the four-state simulator, judged as run_four_state judges them
# An entry's plusargs are joined by commas. $(1) is the build folder with the file list, $(2) more
# options of the simulator.
define run_cfg_port_four_state
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(CFG_PORT_FOUR_STATE_RUNS); do \
		log=$(1)/four_state_$$(echo $${run#+} | tr -d '+' | tr '=,' '__').log; \
		start=$$(date +%s.%N); \
		$(SIMULATOR) sim -f $(1)/four_state.f --top $(CFG_PORT_TOP) $(2) --seed $(FOUR_STATE_SEED) \
			--threads $(SIM_THREADS) $${run//,/ } +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { exit } { line = $$0 } END { print line }' $$log); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" $$log; then \
			printf "%-52s pass  %6.2f s\n" "$$run" $$seconds; \
		else \
			printf "%-52s FAIL  %6.2f s  (exit %s, last line: %s) see %s\n" "$$run" $$seconds $$status "$$verdict" $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	printf "four-state total %.2f s, %d of %d runs failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed \
		$(words $(CFG_PORT_FOUR_STATE_RUNS)); \
	test $$failed -eq 0
endef

$(CFG_PORT_DIR)/four_state.f $(CFG_PORT18_DIR)/four_state.f: $(CFG_PORT_SOURCES) $(DESIGN_SOURCES)
	@mkdir -p $(@D)
	@for file in $^; do test -f $$file || { echo "missing $$file"; exit 1; }; echo $$file; done > $@

four-state-cfg-port: $(CFG_PORT_DIR)/four_state.f
	$(call run_cfg_port_four_state,$(CFG_PORT_DIR),)

four-state-cfg-port-lanes18: $(CFG_PORT18_DIR)/four_state.f
	$(call run_cfg_port_four_state,$(CFG_PORT18_DIR),-G LANES=18)
