# Placement settings of mud_part

export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Read-data registers at their banks, port drivers and scan chains
export POST_GLOBAL_PLACE_TCL = $(PART_DIR)/global_place_done.tcl
