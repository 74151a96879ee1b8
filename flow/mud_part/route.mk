# Routing settings of mud_part

export ROUTING_LAYER_ADJUSTMENT = 0.3

# Antennas
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/port_diodes.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/antenna_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Repair on the detailed routes
# The layout tool's hook comes from tools/tools.mk. The setup margin is the 0.26 ns kept for the
# ECO plus the 0.2 to 0.23 ns by which sign-off read the routed layouts slower than the flow's
# extraction. The hold margin is the flow's, which the route stage does not see under its own
# name.
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_HOOK)
export ROUTED_SETUP_MARGIN = 0.5
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
