# Tool command lines

SYNTHESIS := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

include tools/synthesis.mk
include tools/pnr.mk
include tools/simulation.mk
include tools/equivalence.mk
