# Routing settings of reacher_mud (the layers' resources are set with the floorplan)

# Antennas
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/antenna_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/partition_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Repair on the detailed routes
# The margins are the partition's, for the same reasons.
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_HOOK)
export ROUTED_SETUP_MARGIN = 0.5
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
