# Tool command lines

SYNTHESIS := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Check that every tool is installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) $(PNR) $(SIMULATOR) $(EQUIVALENCE); do \
		command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all installed"

include tools/synthesis.mk
include tools/pnr.mk
include tools/simulation.mk
include tools/equivalence.mk
