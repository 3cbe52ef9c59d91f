# Equivalence

SYNTHESIS ?= gatesyn
EQUIVALENCE ?= eqcheck
SYNTH_DIR ?= build/synth
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
# Give EQUIV_NETLIST=build/finish/gambrel_jf.v for the routed netlist
EQUIV_NETLIST ?= $(SYNTH_DIR)/gambrel_jf.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES ?= $(filter-out %_FAKE.lib,$(foreach vt,LVT SLVT RVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(KIT_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_CPUS ?= 0-3
comma := ,
EQUIV_NAME = $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_RUN = $(realpath build)/equivalence/$(EQUIV_NAME)

# Take scan_out off the module's ports and declare it a wire
STRIP_SCAN_OUT = s{(module\s+gambrel_jf\s*\()([^;]*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/,\s*\bscan_out\b\s*$$//; $$p =~ s/\bscan_out\b\s*,\s*//; "$$h$$p$$t"}se; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m
CHECK_SCAN_OUT = exit(/module\s+gambrel_jf\s*\(([^;]*?)\)\s*;/s && $$1 !~ /\bscan_out\b/ && /^\s*wire(\s+\[\d+:\d+\])?\s+scan_out;/m ? 0 : 1)

.PHONY: equivalence

# Prove the netlist equal to the RTL
# Every SS library of the three flavors is read, since layout may add cells that synthesis did not use.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan outputs come off both sides, since only the netlist
# may have chains stitched to them.
equivalence: $(EQUIV_NETLIST)
	@test -n "$(realpath build)" || { echo "equivalence: no build folder"; exit 1; }
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	cp -r $(EQUIV_STAGES) $(EQUIV_RUN)/in/stages
	taskset -c $(EQUIV_CPUS) $(SYNTHESIS) ref --top gambrel_jf $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
		--remove-port scan_out --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(RTL_SOURCES)
	perl -0pe '$(STRIP_SCAN_OUT)' $(EQUIV_NETLIST) > $(EQUIV_RUN)/in/gambrel_jf.v
	perl -0ne '$(CHECK_SCAN_OUT)' $(EQUIV_RUN)/in/gambrel_jf.v || { echo "equivalence: scan_out is still a port of the netlist copy"; exit 1; }
	{ cat tools/equivalence.job; echo; echo "# Libraries"; \
		echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(EQUIV_LIBRARIES)))]"; } > $(EQUIV_RUN)/job.yaml
	cd $(EQUIV_RUN) && bash -c 'time taskset -c $(EQUIV_CPUS) $(EQUIVALENCE) --config job.yaml'
