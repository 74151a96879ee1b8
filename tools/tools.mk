# Tool commands and their options

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_THREADS ?= 8
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
# Clock gates inferred at the top: the latch gate with a test enable, eight registers a gate at
# least, and at most the library's fanout limit of eight
TOP_CLOCK_GATE := sg13g2_slgcp_1
TOP_CLOCK_GATE_BITS := 8 8
# The partition infers the same gates (release 1.3)
PART_CLOCK_GATE := sg13g2_slgcp_1
PART_CLOCK_GATE_BITS := 8 8
# The synthesis log's line with the worst slack at its layout estimate
SYNTH_SUMMARY = grep -h "FLOW-040"

# Layout (takes OpenROAD's command line and Tcl)
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and the port registers
# must stay near the mean clock arrival that the port budgets count from.
PNR_EXE := /usr/local/bin/laypnr
PNR_CTS_OPTIONS := -max_skew 0.2
# Hook after detailed routing: timing repair on extracted wires
PNR_ROUTE_HOOK := $(CURDIR)/tools/routed_repair.tcl

# Simulation
SIM_EXE := poppy

# Equivalence
EQUIV_EXE := eqcheck
EQUIV_CMD = tools/equiv.sh
