# reacher_mud in OpenROAD-flow-scripts (PROJECT_ROOT comes from flow/flow.mk)

export DESIGN_NAME = reacher_mud
export DESIGN_NICKNAME = reacher_mud
export PLATFORM = ihp-sg13g2

TOP_DIR = $(PROJECT_ROOT)/flow/reacher_mud
COMMON_DIR = $(PROJECT_ROOT)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Hardened partition
# The partition flow writes the abstract and one timing view per corner, each from its own session.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/mud_part/views
PARTITION_GDS ?= $(PROJECT_ROOT)/build/mud_part/final.gds

# Constraints
# The flow times the functional mode with scan_en left free, so that the shift paths get hold repair.
export SDC_FILE = $(PROJECT_ROOT)/constraints/reacher_mud.func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Libraries
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/mud_part.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/mud_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_VIEWS)/mud_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_VIEWS)/mud_part_typ.lib
export CORNERS = slow fast

# Margins
# Hold into the IHP SRAMs needs 0.1 ns of margin. Setup keeps 3% of the period for the ECO.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.26

# Outline
# A 2:1 die around the partitions (1942.56 by 797.58 um). They sit flush with the core's west, east
# and north edges, 39.84 um apart across the column channel and 37.80 um (ten rows) apart across the
# row channel. The strip of the top's own logic and SRAMs below the south row is 328.86 um high,
# 82 rows of it inside the core.
export DIE_AREA = 0 0 3965.28 1982.64
export CORE_AREA = 20.16 18.90 3945.12 1961.82

# Partitions, SRAMs and pins
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export ROW_CHANNEL = 37.80
export SRAM_KEEPOUT = 10
export PIN_LAYER = Metal4

# Tracks and routing layers
# Top-level signals climb to TopMetal1 to cross the south partitions; TopMetal2 carries power only.
export MAKE_TRACKS = $(TOP_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan flip-flops
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Rows and power grid
export TAPCELL_TCL = $(COMMON_DIR)/rows.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/regions.tcl
export UNIT_DENSITY = 0.55

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl

# Clock tree
# IHP's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.3
