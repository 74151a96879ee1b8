# Floorplan settings of mud_part

# Outline
# The SRAMs lie flush with the die's edges. The core stops a little short of them, so that no
# rail or stripe of the grid reaches the edge and becomes a supply pin there.
# The band between the north and south banks sets the height, so that the cells fill 52% of the
# core at the start of placement (210 rows; release 1.3: 208 rows, 1917.12 by 786.24 um).
export DIE_AREA = 0 0 1917.12 793.80
export CORE_AREA = 0.96 3.78 1916.16 790.02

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
