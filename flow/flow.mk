# Layout flow of the partition mud_part (needs tools/tools.mk)

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_THREADS ?= 8
MUD_PART_BUILD ?= $(CURDIR)/build/mud_part
MUD_PART_RTL ?= $(sort $(wildcard rtl/mud_part*.v rtl/mud_xform*.v)) rtl/mud_sram_2p.v rtl/mud_clock_gate.v rtl/mud_sync.v

KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

MUD_PART_SYNTH = $(MUD_PART_BUILD)/synth
MUD_PART_NETLIST = $(MUD_PART_BUILD)/synth.v
MUD_PART_WORK = $(MUD_PART_BUILD)/flow
MUD_PART_RESULTS = $(MUD_PART_WORK)/results/ihp-sg13g2/mud_part/base
MUD_PART_LOGS = $(MUD_PART_WORK)/logs/ihp-sg13g2/mud_part/base
MUD_PART_REPORTS = $(MUD_PART_WORK)/reports/ihp-sg13g2/mud_part/base

# Stages run one at a time, each from the database of the stage before.
MUD_PART_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/mud_part/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(MUD_PART_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" PNR_ROUTE_HOOK=$(PNR_ROUTE_HOOK)

.PHONY: mud_part-synth mud_part-floorplan mud_part-global-place mud_part-place mud_part-cts mud_part-grt \
	mud_part-route

# Synthesis
# Registers stay plain here and become scan flip-flops after the floorplan.
$(MUD_PART_SYNTH)/mud_part.v: $(MUD_PART_RTL) constraints/mud_part.func.sdc constraints/mud_part.synth.sdc \
		tools/synth.tcl tools/tools.mk
	mkdir -p $(MUD_PART_SYNTH)
	SYNTH_TOP=mud_part SYNTH_OUT=$(MUD_PART_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SOURCES="$(MUD_PART_RTL)" \
	SYNTH_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(PART_SRAM).lef" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*" \
	SYNTH_CLOCK_GATE=$(PART_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS="$(PART_CLOCK_GATE_BITS)" \
	SYNTH_SDC=constraints/mud_part.synth.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(MUD_PART_SYNTH)/synth.log 2>&1 || { tail -30 $(MUD_PART_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(MUD_PART_SYNTH)/synth.log

$(MUD_PART_NETLIST): $(MUD_PART_SYNTH)/mud_part.v
	cp $< $@

mud_part-synth: $(MUD_PART_NETLIST)

# Netlist into the flow
$(MUD_PART_RESULTS)/1_2_yosys.v: $(MUD_PART_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(MUD_PART_RESULTS)/1_2_yosys.sdc: constraints/mud_part.func.sdc
	mkdir -p $(@D)
	cp $< $@

$(MUD_PART_RESULTS)/1_synth.odb: $(MUD_PART_RESULTS)/1_2_yosys.v $(MUD_PART_RESULTS)/1_2_yosys.sdc flow/mud_part/config.mk
	$(MUD_PART_ORFS) do-1_synth

# Floorplan: outline, macros, pins, scan swap, rows and power grid
$(MUD_PART_RESULTS)/2_floorplan.odb: $(MUD_PART_RESULTS)/1_synth.odb flow/mud_part/floorplan.mk \
		flow/mud_part/floorplan.tcl flow/mud_part/pdn.tcl flow/common/scan_swap.tcl \
		flow/common/rows.tcl flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/supply_report.tcl
	$(MUD_PART_ORFS) do-floorplan

mud_part-floorplan: $(MUD_PART_RESULTS)/2_floorplan.odb

# Global placement and scan stitching
$(MUD_PART_RESULTS)/3_3_place_gp.odb: $(MUD_PART_RESULTS)/2_floorplan.odb flow/mud_part/place.mk \
		flow/mud_part/global_place_done.tcl flow/mud_part/read_registers.tcl \
		flow/common/global_place_done.tcl flow/common/port_drivers.tcl flow/common/scan_stitch.tcl \
		flow/common/setup_report.tcl
	$(MUD_PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

mud_part-global-place: $(MUD_PART_RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(MUD_PART_RESULTS)/3_place.odb: $(MUD_PART_RESULTS)/3_3_place_gp.odb
	$(MUD_PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

mud_part-place: $(MUD_PART_RESULTS)/3_place.odb

# Clock tree and repair against the port budgets
$(MUD_PART_RESULTS)/4_cts.odb: $(MUD_PART_RESULTS)/3_place.odb flow/mud_part/cts.mk flow/common/cts_repair.tcl tools/tools.mk
	$(MUD_PART_ORFS) do-cts

mud_part-cts: $(MUD_PART_RESULTS)/4_cts.odb

# Global route, with diodes at the input pins and antenna repair
$(MUD_PART_RESULTS)/5_1_grt.odb: $(MUD_PART_RESULTS)/4_cts.odb flow/mud_part/route.mk \
		flow/common/port_diodes.tcl flow/common/antenna_repair.tcl
	$(MUD_PART_ORFS) do-5_1_grt

mud_part-grt: $(MUD_PART_RESULTS)/5_1_grt.odb

# Detailed route, repair on the routes, and fill cells
$(MUD_PART_RESULTS)/5_route.odb: $(MUD_PART_RESULTS)/5_1_grt.odb $(PNR_ROUTE_HOOK)
	$(MUD_PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

mud_part-route: $(MUD_PART_RESULTS)/5_route.odb

# Final database with its DEF, netlist and parasitics
$(MUD_PART_RESULTS)/6_final.odb $(MUD_PART_RESULTS)/6_final.def $(MUD_PART_RESULTS)/6_final.v &: \
		$(MUD_PART_RESULTS)/5_route.odb
	$(MUD_PART_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS, merged with the cells' and SRAMs' layouts
$(MUD_PART_RESULTS)/6_final.gds: $(MUD_PART_RESULTS)/6_final.def
	$(MUD_PART_ORFS) do-gds

# Hand-off files: the final DEF, the scan-stitched netlist and the GDS
$(MUD_PART_BUILD)/final.def: $(MUD_PART_RESULTS)/6_final.def
	cp $< $@

$(MUD_PART_BUILD)/final.v: $(MUD_PART_RESULTS)/6_final.v
	cp $< $@

$(MUD_PART_BUILD)/final.gds: $(MUD_PART_RESULTS)/6_final.gds
	cp $< $@

.PHONY: mud_part-final
mud_part-final: $(MUD_PART_BUILD)/final.def $(MUD_PART_BUILD)/final.v $(MUD_PART_BUILD)/final.gds

# Views for the top: abstract LEF, one Liberty file per corner and the clock insertion delay
# Each corner is written in a session of its own, from constraints without the driving cell,
# which the timing model would otherwise count into every arc. scan_en stays free, so that the
# model keeps the shift paths too.
MUD_PART_VIEWS = $(MUD_PART_BUILD)/views
view_libs_slow = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib
view_libs_typ = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(PART_SRAM)_typ_1p20V_25C.lib
view_libs_fast = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(PART_SRAM)_fast_1p32V_m55C.lib
view_rc_slow = 1.12
view_rc_typ = 1
view_rc_fast = 0.88

$(MUD_PART_VIEWS)/mud_part.views.sdc: constraints/mud_part.func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(MUD_PART_VIEWS)/mud_part_%.lib: $(MUD_PART_RESULTS)/6_final.odb $(MUD_PART_VIEWS)/mud_part.views.sdc \
		flow/common/timing_views.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_DB=$< VIEW_SDC=$(MUD_PART_VIEWS)/mud_part.views.sdc \
	VIEW_RC_RULES=$(KIT_DIR)/rcx_patterns.rules VIEW_RC_SCALE=$(view_rc_$*) VIEW_LIB=$@ \
	VIEW_LEF=$(if $(filter slow,$*),$(MUD_PART_VIEWS)/mud_part.lef) VIEW_OPEN_LAYER=TopMetal1 \
	VIEW_NAME=mud_part SCAN_EN_FREE=1 \
	$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/timing_views.tcl > $(@:.lib=.log) 2>&1 \
		|| { tail -20 $(@:.lib=.log); exit 1; }
	grep -h "Clock insertion delay" $(@:.lib=.log)

$(MUD_PART_VIEWS)/mud_part.lef: $(MUD_PART_VIEWS)/mud_part_slow.lib

.PRECIOUS: $(MUD_PART_VIEWS)/mud_part_%.lib

.PHONY: mud_part-abstract
mud_part-abstract: $(MUD_PART_VIEWS)/mud_part.lef $(MUD_PART_VIEWS)/mud_part_slow.lib \
	$(MUD_PART_VIEWS)/mud_part_typ.lib $(MUD_PART_VIEWS)/mud_part_fast.lib

# Placed views: DEF for the early sign-off and pictures, netlist for the equivalence check
$(MUD_PART_BUILD)/placed.def $(MUD_PART_BUILD)/placed.v &: $(MUD_PART_RESULTS)/3_place.odb flow/common/write_views.tcl
	STAGE_DB=$< STAGE_DEF=$(MUD_PART_BUILD)/placed.def STAGE_NETLIST=$(MUD_PART_BUILD)/placed.v \
	$(PNR_EXE) -exit -no_init flow/common/write_views.tcl

# Pictures: the cells alone, and with the power grid
layout_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_WIDTH=$(or $(4),1600) IMAGE_NO_SUPPLY=$(3) \
	IMAGE_LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(PART_SRAM).lef" \
	openroad -gui -exit -no_init flow/common/layout_image.tcl > $(patsubst doc/images/%,build/%,$(2:.png=.log)) 2>&1 && test -s $(2)

$(MUD_PART_BUILD)/placed.png: $(MUD_PART_BUILD)/placed.def flow/common/layout_image.tcl
	$(call layout_image,$<,$@,1)

$(MUD_PART_BUILD)/placed_grid.png: $(MUD_PART_BUILD)/placed.def flow/common/layout_image.tcl
	$(call layout_image,$<,$@,0)

$(MUD_PART_BUILD)/routed.png: $(MUD_PART_BUILD)/final.def flow/common/layout_image.tcl
	$(call layout_image,$<,$@,1,1200)

.PHONY: mud_part-views mud_part-picture mud_part-final-picture
mud_part-views: $(MUD_PART_BUILD)/placed.def
mud_part-picture: $(MUD_PART_BUILD)/placed.png $(MUD_PART_BUILD)/placed_grid.png
mud_part-final-picture: $(MUD_PART_BUILD)/routed.png

# Checks of the project's own
floorplan_setting = $(shell sed -n 's/^export $(1) = //p' flow/mud_part/floorplan.mk)

$(MUD_PART_BUILD)/utilization.txt: $(MUD_PART_RESULTS)/2_floorplan.odb scripts/utilization.tcl
	UTIL_DB=$< UTIL_REPORT=$@ $(PNR_EXE) -exit -no_init scripts/utilization.tcl

.PHONY: mud_part-utilization mud_part-flow-gate mud_part-floorplan-check
mud_part-utilization: $(MUD_PART_BUILD)/utilization.txt

mud_part-flow-gate: $(MUD_PART_RESULTS)/3_3_place_gp.odb
	tclsh scripts/flow_gate.tcl $(MUD_PART_LOGS) $(MUD_PART_REPORTS)

# The check takes the most advanced placed database, or FLOORPLAN_CHECK_DB.
MUD_PART_UTIL_TARGET ?= 52
FLOORPLAN_CHECK_DB ?= $(MUD_PART_RESULTS)/3_place.odb
mud_part_floorplan_check = CHECK_DB=$(1) CHECK_UTILIZATION=$(MUD_PART_BUILD)/utilization.txt \
	CHECK_UTIL_TARGET=$(MUD_PART_UTIL_TARGET) CHECK_UTIL_TOLERANCE=0.5 CHECK_BAND_WIDTH=600 CHECK_CHAINS=4 CHECK_MAX_FANOUT=8 \
	CHECK_SRAM_KEEPOUT=$(call floorplan_setting,SRAM_KEEPOUT) CHECK_PIN_LAYER=$(call floorplan_setting,PIN_LAYER) \
	CHECK_MIN_LAYER=$(call floorplan_setting,MIN_ROUTING_LAYER) CHECK_MAX_LAYER=$(call floorplan_setting,MAX_ROUTING_LAYER) \
	CHECK_INPUT_DIODE_UM=$(2) CHECK_EDIT=$(MUD_PART_CHECK_EDIT) $(PNR_EXE) -exit -no_init scripts/floorplan_check.tcl

MUD_PART_CHECK_EDIT ?=
mud_part-floorplan-check: $(FLOORPLAN_CHECK_DB) $(MUD_PART_BUILD)/utilization.txt
	$(call mud_part_floorplan_check,$(FLOORPLAN_CHECK_DB))

# The same check on the routed partition, with its input diodes, which global routing adds
.PHONY: mud_part-route-check
mud_part-route-check: $(MUD_PART_RESULTS)/6_final.odb $(MUD_PART_BUILD)/utilization.txt
	$(call mud_part_floorplan_check,$<,10)

# Equivalence of the placed netlist with the RTL
.PHONY: mud_part-equiv mud_part-ci
mud_part-equiv: $(MUD_PART_BUILD)/placed.v $(MUD_PART_NETLIST)
	$(EQUIV_CMD) $(MUD_PART_BUILD)/equiv mud_part $(MUD_PART_BUILD)/placed.v $(MUD_PART_SYNTH)/stages \
	$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib \
	-- $(MUD_PART_RTL)

# Equivalence of the final, scan-stitched netlist with the RTL
.PHONY: mud_part-equiv-final
mud_part-equiv-final: $(MUD_PART_BUILD)/final.v $(MUD_PART_NETLIST)
	$(EQUIV_CMD) $(MUD_PART_BUILD)/equiv_final mud_part $(MUD_PART_BUILD)/final.v $(MUD_PART_SYNTH)/stages \
	$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib \
	-- $(MUD_PART_RTL)

# Continuous integration: the gate on the logs up to global placement, then the floorplan check and
# equivalence on the placed database
mud_part-ci: mud_part-flow-gate mud_part-floorplan-check mud_part-equiv

# Top level
include flow/reacher_mud.mk
