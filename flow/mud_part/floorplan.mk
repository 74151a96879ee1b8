# Floorplan settings of mud_part

# Outline
# The SRAMs lie flush with the die's edges. The core stops a little short of them, so that no
# rail or stripe of the grid reaches the edge and becomes a supply pin there.
# Release 1.3 takes three rows (11.34 um) out of the band between the north and south banks, so
# that the derivative's cells fill 52% of the core at the start of placement again (release 1.2:
# 1917.12 by 797.58 um).
export DIE_AREA = 0 0 1917.12 786.24
export CORE_AREA = 0.96 3.78 1916.16 782.46

# Macros and pins
export FOOTPRINT_TCL = $(PART_DIR)/floorplan.tcl
export SRAM_KEEPOUT = 10
export PIN_LAYER = Metal4

# Tracks and routing layers
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flip-flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Rows and power grid
export TAPCELL_TCL = $(COMMON_DIR)/rows.tcl
export PDN_TCL = $(PART_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/supply_report.tcl
