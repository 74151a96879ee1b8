# Floorplan settings of reacher_mud

# Outline
# A 2:1 die around the partitions (1917.12 by 793.80 um), which sit flush with the core's north
# edge, 39.84 um apart across the column channel and 37.80 um (ten rows) apart across the row
# channel. The strip of the top's own logic and SRAMs below the south row is 374.22 um high, 94
# rows of it inside the core. The die's width follows from that height, so the two columns are
# centred with about 63 um to spare on either side. Each row of the partitions adds 7.56 um to
# the die's height and 15.12 um to its width (release 1.3: 4010.64 by 2005.32 um); the core's
# east edge stays on the 0.48 um site grid.
export DIE_AREA = 0 0 4040.88 2020.44
export CORE_AREA = 20.16 18.90 4020.48 1999.62

# Partitions, SRAMs and pins
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export COLUMN_CHANNEL = 39.84
export ROW_CHANNEL = 37.80
export SRAM_KEEPOUT = 10
export ESTIMATE_FIELD_GAP = 44
export SRAM_PARTITION_GAP = 2.0
export PIN_LAYER = Metal4

# Tracks and routing layers
# Top-level signals climb to TopMetal1 to cross the south partitions; TopMetal2 carries power only.
export MAKE_TRACKS = $(TOP_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan flip-flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Rows and power grid
export TAPCELL_TCL = $(COMMON_DIR)/rows.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/supply_report.tcl
