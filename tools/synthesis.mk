# Synthesis

SYNTHESIS ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3
SYNTH_SDC ?= constraints/func.sdc
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))

.PHONY: synth synth_units vt_mix

synth: $(SYNTH_DIR)/gambrel_jf.v

# Synthesize the flat netlist at the slow corner on pinned cores
$(SYNTH_DIR)/gambrel_jf.v: tools/synthesis.tcl $(SYNTH_SDC) $(RTL_SOURCES)
	@test -n "$(RTL_SOURCES)" || { echo "synth: no sources in rtl/"; exit 1; }
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	cp $(SYNTH_SDC) $(SYNTH_DIR)/gambrel_jf.sdc
	bash -o pipefail -c 'time taskset -c $(SYNTH_CPUS) $(SYNTHESIS) tools/synthesis.tcl netlist \
		$(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_SOURCES) 2>&1 | tee $(SYNTH_DIR)/synthesis.log'
	cat $(SYNTH_DIR)/units.txt

# Synthesize the 18-lane trial build, which sign-off does not take
.PHONY: synth-lanes18
synth-lanes18:
	SYNTH_LANES=18 $(MAKE) synth SYNTH_DIR=build/synth-lanes18

# Count cells and area by unit in a build that keeps unit borders
synth_units: $(RTL_SOURCES) tools/synthesis.tcl $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)/units
	bash -o pipefail -c 'time taskset -c $(SYNTH_CPUS) $(SYNTHESIS) tools/synthesis.tcl units \
		$(SYNTH_DIR)/units $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_SOURCES) 2>&1 | tee $(SYNTH_DIR)/units/synthesis.log'
	cat $(SYNTH_DIR)/units/units.txt

# Check the SLVT share of the synthesized netlist
vt_mix: $(SYNTH_DIR)/gambrel_jf.v
	tclsh scripts/vt_mix.tcl $<
