# Placement settings of reacher_mud

# The target stays just above the strip's mean density (about 56% of the rows when global placement
# starts), so that the cells spread evenly over the strip.
export PLACE_DENSITY = 0.58
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Regions for the boundary registers and the east units
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/regions.tcl

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_done.tcl
