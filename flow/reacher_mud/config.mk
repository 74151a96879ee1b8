# reacher_mud in OpenROAD-flow-scripts (PROJECT_ROOT comes from flow/reacher_mud.mk)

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
PARTITION_LEF ?= $(PARTITION_VIEWS)/mud_part.lef
PARTITION_GDS ?= $(PROJECT_ROOT)/build/mud_part/final.gds

# Constraints
# The flow times the functional mode with scan_en left free, so that the shift paths get hold repair.
export SDC_FILE = $(PROJECT_ROOT)/constraints/reacher_mud.func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Libraries
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/mud_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_VIEWS)/mud_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_VIEWS)/mud_part_typ.lib
export CORNERS = slow fast

# Margins
# Hold into the IHP SRAMs needs 0.1 ns of margin. Setup keeps 3% of the period for the ECO.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.26
# Sign-off reads 12% more wire capacitance at the slow corner than the flow's extraction. The top's
# long wires took the whole of a 15% margin (an inverter at 300.6 fF of 300), so it keeps 25%.
# Against the transition limit of 1.263 ns that aims at 0.95 ns, and the routed top reads at most
# 1.09 ns on its own extraction.
export CAP_MARGIN = 25
export SLEW_MARGIN = 25

include $(TOP_DIR)/floorplan.mk
include $(TOP_DIR)/place.mk
include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/route.mk
