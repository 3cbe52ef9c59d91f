# Place and route

PNR_THREADS ?= 4
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Run a Tcl script in the router's shell: $(PNR_TCL) SCRIPT ARGUMENTS
# The shell hands a script no arguments, so they reach it as the environment variable PNR_ARGS.
PNR_TCL = pnr_tcl() { PNR_ARGS="$${*:2}" $(PNR_RUN) "$$1"; }; pnr_tcl

# Netlist that the floorplan reads
FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).v
export FLOW_NETLIST

.PHONY: FORCE
FORCE:

# Stage rule: $(call pnr_stage,STAGE,DATABASE,INPUTS)
# A stage runs flow/STAGE.tcl and writes build/STAGE/DATABASE.odb and .def, with its log in build/STAGE/STAGE.log.
# Its digest file is rewritten only when the content of an input changes, so a newer date alone redoes nothing.
define pnr_stage
.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(2).def

$(BUILD)/$(1)/inputs.sha: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "pnr: inputs of $(1) changed"; fi

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(BUILD)/$(1)/inputs.sha
	@echo "pnr: running $(1), log in $(BUILD)/$(1)/$(1).log"
	@$(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/$(1).log; echo "pnr: $(1) failed"; exit 1; }
	@echo "pnr: $(1) done"
endef

# Stages
$(eval $(call pnr_stage,floorplan,2_floorplan,flow/settings.tcl flow/floorplan.tcl flow/pins.tsv $(FLOW_NETLIST)))
$(eval $(call pnr_stage,power_grid,3_power_grid,flow/settings.tcl flow/power_grid.tcl $(BUILD)/floorplan/2_floorplan.odb))
$(eval $(call pnr_stage,place,4_place,flow/settings.tcl flow/place.tcl flow/scan_swap.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc $(BUILD)/power_grid/3_power_grid.odb))
$(eval $(call pnr_stage,cts,5_cts,flow/settings.tcl flow/cts.tcl tools/cts_hook.tcl constraints/func.sdc $(BUILD)/place/4_place.odb))
$(eval $(call pnr_stage,route,6_route,flow/settings.tcl flow/route.tcl constraints/func.sdc $(BUILD)/cts/5_cts.odb))
$(eval $(call pnr_stage,eco,7_eco,flow/settings.tcl flow/eco.tcl constraints/func.sdc $(BUILD)/route/6_route.odb))
$(eval $(call pnr_stage,finish,$(TOP),flow/settings.tcl flow/finish.tcl constraints/func.sdc $(BUILD)/eco/7_eco.odb))

# Tree builder options
$(BUILD)/cts/5_cts.odb $(BUILD)/cts/5_cts.def: export PNR_HOOK = tools/cts_hook.tcl

# Files that stages write beside their database
$(BUILD)/place/scan_chains.txt $(BUILD)/place/4_place.v: $(BUILD)/place/4_place.def ;
$(BUILD)/finish/$(TOP).v $(BUILD)/finish/$(TOP).gds: $(BUILD)/finish/$(TOP).def ;

# Hand-off views
# OpenROAD extracts the parasitics from the finished DEF, as sign-off does. The router's own extractor
# gave 6.5 ps less setup slack at SS than sign-off 3 on the same layout. One session of the router then
# writes the abstract, netlists, constraints and layout, and each corner's timing model gets a session of its own.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_PARASITICS := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _power.v .gds)
HANDOFF_CONSTRAINTS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
EXTRACTOR ?= openroad

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_PARASITICS) $(HANDOFF_CONSTRAINTS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

$(HANDOFF_PARASITICS): $(BUILD)/finish/$(TOP).def flow/settings.tcl flow/handoff_parasitics.tcl
	@mkdir -p $(HANDOFF_DIR)
	@echo "pnr: extracting the hand-off parasitics, log in $(HANDOFF_DIR)/parasitics.log"
	@$(EXTRACTOR) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/parasitics.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/parasitics.log; echo "pnr: hand-off parasitics failed"; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/parasitics.log

$(HANDOFF_VIEWS) &: $(BUILD)/finish/$(TOP).odb $(BUILD)/finish/$(TOP).gds flow/settings.tcl flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	@echo "pnr: writing the hand-off views, log in $(HANDOFF_DIR)/handoff.log"
	@$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/handoff.log; echo "pnr: hand-off views failed"; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/handoff.log

# Each corner's constraints count the port budgets from that corner's register mean, in a session of their own.
$(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_shift_%.sdc: $(BUILD)/finish/$(TOP).odb $(HANDOFF_PARASITICS) \
                    flow/settings.tcl flow/handoff_constraints.tcl constraints/func.sdc constraints/shift.sdc
	@echo "pnr: writing the $* hand-off constraints, log in $(HANDOFF_DIR)/constraints_$*.log"
	@$(PNR_TCL) flow/handoff_constraints.tcl $* > $(HANDOFF_DIR)/constraints_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/constraints_$*.log; echo "pnr: $* hand-off constraints failed"; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/constraints_$*.log

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_PARASITICS) flow/settings.tcl flow/handoff_timing.tcl constraints/func.sdc
	@echo "pnr: writing the $* timing model, log in $(HANDOFF_DIR)/timing_$*.log"
	@$(PNR_TCL) flow/handoff_timing.tcl $* > $(HANDOFF_DIR)/timing_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/timing_$*.log; echo "pnr: $* timing model failed"; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/timing_$*.log

# Flow gate
# The gate reads the final layout, the ECO stage's DRC report and the finish stage's report on the
# rows filled with decap, and fails on any miss that signoff/pending does not list. The ECO stage
# reroutes every net that the routing stage left in a violation, so its report is final for the wires.
CHECK_FLOW_LAYOUT ?= $(BUILD)/finish/$(TOP).odb
CHECK_FLOW_REPORTS ?= $(BUILD)/eco/eco_drc.rpt $(BUILD)/finish/finish_drc.rpt

.PHONY: check-flow
check-flow: export PNR_HOOK = tools/extraction_hook.tcl
check-flow: $(CHECK_FLOW_LAYOUT)
	@mkdir -p $(BUILD)/check_flow
	@echo "check-flow: log in $(BUILD)/check_flow/check_flow.log"
	@set -o pipefail; $(PNR_TCL) scripts/check_flow.tcl $(CHECK_FLOW_LAYOUT) $(CHECK_FLOW_REPORTS) 2>&1 \
	    | tee $(BUILD)/check_flow/check_flow.log | grep --line-buffered "^check_flow:"
