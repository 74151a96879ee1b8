# Placement settings of mud_part

export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_done.tcl
