# Layout flow of the top reacher_mud (needs tools/tools.mk and flow/flow.mk)

REACHER_MUD_BUILD ?= build/reacher_mud
REACHER_MUD_RTL ?= $(filter-out rtl/mud_part_%.v rtl/mud_xform_%.v rtl/mud_sram_2p.v,$(sort $(wildcard rtl/*.v)))
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# The partition enters as its abstract, its timing views and its GDS.
REACHER_MUD_PART_VIEWS ?= $(MUD_PART_VIEWS)
REACHER_MUD_PART_LEF ?= $(REACHER_MUD_PART_VIEWS)/mud_part.lef
REACHER_MUD_PART_GDS ?= $(MUD_PART_BUILD)/final.gds
REACHER_MUD_PART_INPUTS = $(REACHER_MUD_PART_LEF) $(REACHER_MUD_PART_VIEWS)/mud_part_slow.lib \
	$(REACHER_MUD_PART_VIEWS)/mud_part_typ.lib $(REACHER_MUD_PART_VIEWS)/mud_part_fast.lib

REACHER_MUD_SYNTH = $(REACHER_MUD_BUILD)/synth
REACHER_MUD_NETLIST = $(REACHER_MUD_BUILD)/synth.v
REACHER_MUD_WORK = $(CURDIR)/$(REACHER_MUD_BUILD)/flow
REACHER_MUD_RESULTS = $(REACHER_MUD_WORK)/results/ihp-sg13g2/reacher_mud/base
REACHER_MUD_LOGS = $(REACHER_MUD_WORK)/logs/ihp-sg13g2/reacher_mud/base
REACHER_MUD_REPORTS = $(REACHER_MUD_WORK)/reports/ihp-sg13g2/reacher_mud/base

# The closing round (flow/eco.mk) times the routed top on sign-off's extraction and mends it there.
# Its database is the top's final one.
REACHER_MUD_ROUND = $(REACHER_MUD_BUILD)/round
REACHER_MUD_ROUND_RESULTS = $(REACHER_MUD_ROUND)/flow/results/ihp-sg13g2/reacher_mud/round

# Stages run one at a time, each from the database of the stage before.
REACHER_MUD_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/reacher_mud/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(REACHER_MUD_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" PARTITION_VIEWS=$(REACHER_MUD_PART_VIEWS) \
	PARTITION_LEF=$(REACHER_MUD_PART_LEF) PARTITION_GDS=$(REACHER_MUD_PART_GDS)

.PHONY: reacher_mud-synth reacher_mud-floorplan reacher_mud-global-place reacher_mud-place \
	reacher_mud-cts reacher_mud-grt

# Synthesis
# The partition is a black box with the ports of its RTL, so that synthesis of the top and its early
# sign-off need no partition views. The units stay modules and every cell name begins with its
# unit's path, so that layout finds each unit's cells. Register groups that share an enable get a
# clock gate of their own, and its test enable is joined to scan_en at the scan swap.
$(REACHER_MUD_SYNTH)/reacher_mud.v: $(REACHER_MUD_RTL) constraints/reacher_mud.func.sdc \
		constraints/reacher_mud.synth.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(REACHER_MUD_SYNTH)
	SYNTH_TOP=reacher_mud SYNTH_OUT=$(REACHER_MUD_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SOURCES="$(REACHER_MUD_RTL)" SYNTH_BLACKBOXES=mud_part \
	SYNTH_KEEP_HIERARCHY="mud_clkrst mud_regs mud_sched mud_weights mud_dist mud_collect" SYNTH_NETLIST_PATHS=1 \
	SYNTH_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*" \
	SYNTH_CLOCK_GATE=$(TOP_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS="$(TOP_CLOCK_GATE_BITS)" \
	SYNTH_SDC=constraints/reacher_mud.synth.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(REACHER_MUD_SYNTH)/synth.log 2>&1 || { tail -30 $(REACHER_MUD_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(REACHER_MUD_SYNTH)/synth.log

$(REACHER_MUD_NETLIST): $(REACHER_MUD_SYNTH)/reacher_mud.v
	cp $< $@

reacher_mud-synth: $(REACHER_MUD_NETLIST)

# Netlist into the flow
$(REACHER_MUD_RESULTS)/1_2_yosys.v: $(REACHER_MUD_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(REACHER_MUD_RESULTS)/1_2_yosys.sdc: constraints/reacher_mud.func.sdc
	mkdir -p $(@D)
	cp $< $@

$(REACHER_MUD_RESULTS)/1_synth.odb: $(REACHER_MUD_RESULTS)/1_2_yosys.v $(REACHER_MUD_RESULTS)/1_2_yosys.sdc \
		flow/reacher_mud/config.mk $(REACHER_MUD_PART_INPUTS)
	$(REACHER_MUD_ORFS) do-1_synth

# Floorplan: outline, partitions, SRAMs, pins, scan swap, rows and power grid
$(REACHER_MUD_RESULTS)/2_floorplan.odb: $(REACHER_MUD_RESULTS)/1_synth.odb flow/reacher_mud/floorplan.mk \
		flow/reacher_mud/floorplan.tcl flow/reacher_mud/pdn.tcl flow/reacher_mud/tracks.tcl \
		flow/reacher_mud/fastroute.tcl flow/common/scan_swap.tcl flow/common/rows.tcl flow/common/supply_report.tcl
	$(REACHER_MUD_ORFS) do-floorplan

reacher_mud-floorplan: $(REACHER_MUD_RESULTS)/2_floorplan.odb

# Global placement in regions, scan stitching and gate copies
$(REACHER_MUD_RESULTS)/3_3_place_gp.odb: $(REACHER_MUD_RESULTS)/2_floorplan.odb flow/reacher_mud/place.mk \
		flow/reacher_mud/regions.tcl flow/reacher_mud/global_place_done.tcl flow/reacher_mud/scan_stitch.tcl flow/reacher_mud/gate_clones.tcl \
		flow/reacher_mud/port_buffers.tcl flow/reacher_mud/burst_start_wires.tcl \
		flow/common/setup_report.tcl
	$(REACHER_MUD_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

reacher_mud-global-place: $(REACHER_MUD_RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(REACHER_MUD_RESULTS)/3_place.odb: $(REACHER_MUD_RESULTS)/3_3_place_gp.odb
	$(REACHER_MUD_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

reacher_mud-place: $(REACHER_MUD_RESULTS)/3_place.odb

# Clock tree and repair against the port budgets
$(REACHER_MUD_RESULTS)/4_cts.odb: $(REACHER_MUD_RESULTS)/3_place.odb flow/reacher_mud/cts.mk \
		flow/reacher_mud/clock_tree.tcl flow/reacher_mud/clock_balance.tcl flow/common/cts_repair.tcl tools/tools.mk
	$(REACHER_MUD_ORFS) do-cts

reacher_mud-cts: $(REACHER_MUD_RESULTS)/4_cts.odb

# Global route and antenna repair
$(REACHER_MUD_RESULTS)/5_1_grt.odb: $(REACHER_MUD_RESULTS)/4_cts.odb flow/reacher_mud/route.mk \
		flow/reacher_mud/partition_diodes.tcl flow/common/port_diodes.tcl flow/common/antenna_repair.tcl
	$(REACHER_MUD_ORFS) do-5_1_grt

reacher_mud-grt: $(REACHER_MUD_RESULTS)/5_1_grt.odb

# Detailed route, repair on the routes, and fill cells
$(REACHER_MUD_RESULTS)/5_route.odb: $(REACHER_MUD_RESULTS)/5_1_grt.odb $(PNR_ROUTE_HOOK)
	$(REACHER_MUD_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

reacher_mud-route: $(REACHER_MUD_RESULTS)/5_route.odb

# Final database with its DEF, netlist and parasitics
$(REACHER_MUD_RESULTS)/6_final.odb $(REACHER_MUD_RESULTS)/6_final.def $(REACHER_MUD_RESULTS)/6_final.v &: \
		$(REACHER_MUD_RESULTS)/5_route.odb
	$(REACHER_MUD_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS, merged with the partitions' and the SRAMs' layouts
$(REACHER_MUD_RESULTS)/6_final.gds: $(REACHER_MUD_RESULTS)/6_final.def $(REACHER_MUD_PART_GDS)
	$(REACHER_MUD_ORFS) do-gds

# Final files, from the closing round
$(REACHER_MUD_BUILD)/final.def: $(REACHER_MUD_ROUND_RESULTS)/6_final.def
	cp $< $@

$(REACHER_MUD_BUILD)/final.v: $(REACHER_MUD_ROUND_RESULTS)/6_final.v
	cp $< $@

$(REACHER_MUD_BUILD)/final.gds: $(REACHER_MUD_ROUND_RESULTS)/6_final.gds
	cp $< $@

.PHONY: reacher_mud-route reacher_mud-final
reacher_mud-final: $(REACHER_MUD_BUILD)/final.def $(REACHER_MUD_BUILD)/final.v $(REACHER_MUD_BUILD)/final.gds

# Placed views: DEF and netlist for the tools that cannot read the flow's database
$(REACHER_MUD_BUILD)/placed.def $(REACHER_MUD_BUILD)/placed.v &: $(REACHER_MUD_RESULTS)/3_place.odb \
		flow/common/write_views.tcl
	STAGE_DB=$< STAGE_DEF=$(REACHER_MUD_BUILD)/placed.def STAGE_NETLIST=$(REACHER_MUD_BUILD)/placed.v \
	$(PNR_EXE) -exit -no_init flow/common/write_views.tcl

# Pictures: the cells alone, and with the power grid
reacher_mud_lefs = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(REACHER_MUD_PART_LEF)
reacher_mud_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_WIDTH=$(or $(4),1600) IMAGE_NO_SUPPLY=$(3) \
	IMAGE_LEFS="$(reacher_mud_lefs)" \
	openroad -gui -exit -no_init flow/common/layout_image.tcl > $(patsubst doc/images/%,build/%,$(2:.png=.log)) 2>&1 && test -s $(2)

$(REACHER_MUD_BUILD)/placed.png: $(REACHER_MUD_BUILD)/placed.def flow/common/layout_image.tcl
	$(call reacher_mud_image,$<,$@,1)

$(REACHER_MUD_BUILD)/placed_grid.png: $(REACHER_MUD_BUILD)/placed.def flow/common/layout_image.tcl
	$(call reacher_mud_image,$<,$@,0)

$(REACHER_MUD_BUILD)/routed.png: $(REACHER_MUD_BUILD)/final.def flow/common/layout_image.tcl
	$(call reacher_mud_image,$<,$@,1)

# Congestion of the global route after the clock tree
$(REACHER_MUD_BUILD)/cts.def: $(REACHER_MUD_RESULTS)/4_cts.odb flow/common/write_views.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(PNR_EXE) -exit -no_init flow/common/write_views.tcl

$(REACHER_MUD_BUILD)/congestion.png: $(REACHER_MUD_BUILD)/cts.def flow/common/congestion_image.tcl \
		flow/reacher_mud/fastroute.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1000 IMAGE_LEFS="$(reacher_mud_lefs)" \
	IMAGE_ROUTE_SETUP=flow/reacher_mud/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	openroad -gui -exit -no_init -threads $(FLOW_THREADS) flow/common/congestion_image.tcl > $(@:.png=.log) 2>&1 && test -s $@

.PHONY: reacher_mud-views reacher_mud-picture reacher_mud-final-picture
reacher_mud-views: $(REACHER_MUD_BUILD)/placed.def
reacher_mud-picture: $(REACHER_MUD_BUILD)/placed.png $(REACHER_MUD_BUILD)/placed_grid.png
reacher_mud-final-picture: $(REACHER_MUD_BUILD)/routed.png $(REACHER_MUD_BUILD)/congestion.png

# Floorplan check of the placed top
# The plan figures are those of the specification's top floorplan. The check takes the placed
# database, or REACHER_MUD_CHECK_DB, and sources REACHER_MUD_CHECK_EDIT first if that is given
# (tests/cases/floorplan holds a copy with known faults).
REACHER_MUD_CHECK_DB ?= $(REACHER_MUD_RESULTS)/3_place.odb
REACHER_MUD_CHECK_EDIT ?=
reacher_mud_setting = $(shell sed -n 's/^export $(1) = //p' flow/reacher_mud/floorplan.mk)

.PHONY: reacher_mud-floorplan-check
reacher_mud-floorplan-check: $(REACHER_MUD_CHECK_DB)
	CHECK_DB=$< CHECK_EDIT=$(REACHER_MUD_CHECK_EDIT) CHECK_DIE_WIDTH=$(word 3,$(call reacher_mud_setting,DIE_AREA)) CHECK_STRIP_HEIGHT=374.22 \
	CHECK_SRAM_GAP=$(call reacher_mud_setting,SRAM_PARTITION_GAP) CHECK_PIN_LAYER=$(call reacher_mud_setting,PIN_LAYER) CHECK_MAX_LAYER=$(call reacher_mud_setting,MAX_ROUTING_LAYER) \
	$(PNR_EXE) -exit -no_init scripts/top_floorplan_check.tcl

# Views for chip integration: abstract LEF, one Liberty file and SPEF per corner
# As for the partition, each corner is written in a session of its own from constraints without
# the driving cell. The partitions enter as their own timing views of the same corner. The func
# mode's false path from scan_in is left out too: the model writer drops every arc of a -from
# false path, and the views must time the scan inputs in shift.
REACHER_MUD_VIEWS = $(REACHER_MUD_BUILD)/views
top_srams_lib = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_$(1).lib)
top_view_libs_slow = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call top_srams_lib,slow_1p08V_125C) \
	$(REACHER_MUD_PART_VIEWS)/mud_part_slow.lib
top_view_libs_typ = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call top_srams_lib,typ_1p20V_25C) \
	$(REACHER_MUD_PART_VIEWS)/mud_part_typ.lib
top_view_libs_fast = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call top_srams_lib,fast_1p32V_m55C) \
	$(REACHER_MUD_PART_VIEWS)/mud_part_fast.lib

$(REACHER_MUD_VIEWS)/reacher_mud.views.sdc: constraints/reacher_mud.func.sdc flow/reacher_mud.mk
	mkdir -p $(@D)
	grep -v -e '^ *set_driving_cell' -e '^ *set_false_path -from $$scan_inputs$$' $< > $@
	! grep -q -e set_driving_cell -e 'set_false_path -from $$scan_inputs' $@

$(REACHER_MUD_VIEWS)/reacher_mud_%.lib: $(REACHER_MUD_ROUND_RESULTS)/6_final.odb $(REACHER_MUD_VIEWS)/reacher_mud.views.sdc \
		flow/common/timing_views.tcl $(REACHER_MUD_PART_INPUTS)
	VIEW_CORNER=$* VIEW_LIBS="$(top_view_libs_$*)" VIEW_DB=$< VIEW_SDC=$(REACHER_MUD_VIEWS)/reacher_mud.views.sdc \
	VIEW_RC_RULES=$(KIT_DIR)/rcx_patterns.rules VIEW_RC_SCALE=$(view_rc_$*) VIEW_LIB=$@ \
	VIEW_LEF=$(if $(filter slow,$*),$(REACHER_MUD_VIEWS)/reacher_mud.lef) VIEW_NAME=reacher_mud SCAN_EN_FREE=1 \
	$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/timing_views.tcl > $(@:.lib=.log) 2>&1 \
		|| { tail -20 $(@:.lib=.log); exit 1; }
	grep -h "Clock insertion delay" $(@:.lib=.log)

$(REACHER_MUD_VIEWS)/reacher_mud.lef: $(REACHER_MUD_VIEWS)/reacher_mud_slow.lib

.PRECIOUS: $(REACHER_MUD_VIEWS)/reacher_mud_%.lib

# Pictures in the documents (committed, written by these rules)
doc/images/reacher_mud.png: $(REACHER_MUD_BUILD)/final.def flow/common/layout_image.tcl
	mkdir -p $(@D)
	$(call reacher_mud_image,$<,$@,1,800)

doc/images/reacher_mud_congestion.png: $(REACHER_MUD_BUILD)/congestion.png
	mkdir -p $(@D)
	cp $< $@

doc/images/mud_part.png: $(MUD_PART_BUILD)/final.def flow/common/layout_image.tcl
	mkdir -p $(@D)
	$(call layout_image,$<,$@,1,800)

.PHONY: pictures
pictures: doc/images/reacher_mud.png doc/images/reacher_mud_congestion.png doc/images/mud_part.png
