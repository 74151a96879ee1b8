# Repair rounds on routed databases: the closing round of the top, and the ECO of the late kit
# update at both levels (needs tools/tools.mk, flow/flow.mk and flow/kit.mk)

ECO_BUILD ?= build/eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Margins
# Each round times the layout on sign-off's own extraction, so the flow's allowance for the
# difference between the two extractions falls away. The setup margin keeps the 0.26 ns of the
# ECO reserve and 0.04 ns for the wires that the round routes anew. The hold margin covers the
# same, and a second round runs where setup misses the reserve or hold misses zero.
ECO_SETUP_MARGIN ?= 0.3
ECO_HOLD_MARGIN ?= 0.05
# The slew margin aims the round at 1.14 ns, under the constraints' transition limit of 1.263 ns,
# for the wires that it routes anew.
ECO_CAP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_TARGET ?= 0.26
ECO_HOLD_TARGET ?= 0
ECO_MODES ?= func shift capture
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Replacements of the banned cells
# Drive 1 becomes drive 2. A delay cell becomes a chain of sg13g2_buf_2 with about its delay at the
# fast corner and a light load (buf_2 0.040 ns, dlygate4sd1 0.079, sd2 0.116, sd3 0.240), because
# hold is closed there.
ECO_REPLACEMENTS = sg13g2_buf_1 {sg13g2_buf_2 1} sg13g2_inv_1 {sg13g2_inv_2 1} \
	sg13g2_dlygate4sd1_1 {sg13g2_buf_2 2} sg13g2_dlygate4sd2_1 {sg13g2_buf_2 3} sg13g2_dlygate4sd3_1 {sg13g2_buf_2 6}

eco_sram_lib = $(foreach sram,$(1),$(SRAM_VIEWS)/lib/$(sram)_$(2).lib)
eco_sram_lef = $(foreach sram,$(1),$(SRAM_VIEWS)/lef/$(sram).lef)
eco_slow_corner = slow_1p08V_125C
eco_fast_corner = fast_1p32V_m40C
eco_typ_corner = typ_1p20V_25C
eco_sram_slow = slow_1p08V_125C
eco_sram_fast = fast_1p32V_m55C
eco_sram_typ = typ_1p20V_25C

# Levels
# Each level names its folder, design, input database and DEF, LEF files, libraries for each corner
# (those of the frozen layout for its first report, then the round's), routing setup, extraction
# rules, banned cells, wire values, and the inputs and arguments of the flow's last steps.

# Closing round of the top on the installed kit
top_round_dir = $(REACHER_MUD_ROUND)
top_round_design = reacher_mud
top_round_variant = round
top_round_db = $(REACHER_MUD_RESULTS)/6_final.odb
top_round_def = $(REACHER_MUD_RESULTS)/6_final.def
top_round_fill_sdc = $(REACHER_MUD_RESULTS)/6_1_fill.sdc
top_round_lefs = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(call eco_sram_lef,$(TOP_SRAMS)) $(REACHER_MUD_PART_LEF)
top_round_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(eco_$(1)_corner).lib $(call eco_sram_lib,$(TOP_SRAMS),$(eco_sram_$(1))) \
	$(REACHER_MUD_PART_VIEWS)/mud_part_$(1).lib
top_round_start_libs = $(top_round_libs)
top_round_inputs = $(REACHER_MUD_PART_INPUTS)
top_round_route = flow/reacher_mud/fastroute.tcl
top_round_layers = Metal2 TopMetal1
top_round_rules = $(ECO_RC_RULES)
top_round_banned =
top_round_setrc = $(KIT_DIR)/setRC.tcl
top_round_gds_inputs = $(REACHER_MUD_PART_GDS)
top_round_orfs_args = PARTITION_VIEWS=$(abspath $(REACHER_MUD_PART_VIEWS)) \
	PARTITION_LEF=$(abspath $(REACHER_MUD_PART_LEF)) PARTITION_GDS=$(abspath $(REACHER_MUD_PART_GDS))

# Kit ECO of the partition
# The frozen layout is first timed with the installed cells, whose tables the update keeps, on the
# updated extraction.
ECO_PART = $(ECO_BUILD)/mud_part
ECO_PART_VIEWS = $(ECO_PART)/views
part_eco_dir = $(ECO_PART)
part_eco_design = mud_part
part_eco_variant = eco
part_eco_db = $(MUD_PART_RESULTS)/6_final.odb
part_eco_def = $(MUD_PART_RESULTS)/6_final.def
part_eco_fill_sdc = $(MUD_PART_RESULTS)/6_1_fill.sdc
part_eco_lefs = $(KIT_UPDATE_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(call eco_sram_lef,$(PART_SRAM))
part_eco_libs = $(KIT_UPDATE_LIB_$(1)) $(call eco_sram_lib,$(PART_SRAM),$(eco_sram_$(1)))
part_eco_start_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(eco_$(1)_corner).lib \
	$(call eco_sram_lib,$(PART_SRAM),$(eco_sram_$(1)))
part_eco_inputs = $(KIT_UPDATE_DIR)/kit_update.txt
part_eco_route = flow/common/fastroute.tcl
part_eco_layers = Metal2 Metal5
part_eco_rules = $(KIT_UPDATE_RULES)
part_eco_banned = $(KIT_BANNED)
part_eco_setrc = $(KIT_UPDATE_SETRC)
part_eco_gds_inputs =
part_eco_orfs_args =

# Kit ECO of the top, from the closing round's database and against the partition's ECO views
ECO_TOP = $(ECO_BUILD)/reacher_mud
ECO_TOP_VIEWS = $(ECO_TOP)/views
top_eco_dir = $(ECO_TOP)
top_eco_design = reacher_mud
top_eco_variant = eco
top_eco_db = $(REACHER_MUD_ROUND_RESULTS)/6_final.odb
top_eco_def = $(REACHER_MUD_ROUND_RESULTS)/6_final.def
top_eco_fill_sdc = $(REACHER_MUD_ROUND_RESULTS)/6_1_fill.sdc
top_eco_lefs = $(KIT_UPDATE_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(call eco_sram_lef,$(TOP_SRAMS)) $(ECO_PART_VIEWS)/mud_part.lef
top_eco_libs = $(KIT_UPDATE_LIB_$(1)) $(call eco_sram_lib,$(TOP_SRAMS),$(eco_sram_$(1))) \
	$(ECO_PART_VIEWS)/mud_part_$(1).lib
top_eco_start_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(eco_$(1)_corner).lib \
	$(call eco_sram_lib,$(TOP_SRAMS),$(eco_sram_$(1))) $(ECO_PART_VIEWS)/mud_part_$(1).lib
top_eco_inputs = $(KIT_UPDATE_DIR)/kit_update.txt $(ECO_PART_VIEWS)/mud_part.lef \
	$(foreach corner,slow typ fast,$(ECO_PART_VIEWS)/mud_part_$(corner).lib)
top_eco_route = flow/reacher_mud/fastroute.tcl
top_eco_layers = Metal2 TopMetal1
top_eco_rules = $(KIT_UPDATE_RULES)
top_eco_banned = $(KIT_BANNED)
top_eco_setrc = $(KIT_UPDATE_SETRC)
top_eco_gds_inputs = $(ECO_PART)/final.gds
top_eco_orfs_args = PARTITION_VIEWS=$(abspath $(ECO_PART_VIEWS)) PARTITION_LEF=$(abspath $(ECO_PART_VIEWS)/mud_part.lef) \
	PARTITION_GDS=$(abspath $(ECO_PART)/final.gds)

# Rounds of one level: $(1) is the level's prefix
# start/ holds the frozen layout's extraction and report. Each round reads the extraction of the
# layout before it. The second round runs only where the first round's report has a MISSED line,
# and is otherwise a copy of the first.
define eco_level

# Extraction of a routed DEF: $$(1) DEF, $$(2) folder
$(1)_extract = RCX_LEFS="$$($(1)_lefs)" RCX_DEF=$$(1) RCX_RULES=$$($(1)_rules) \
	RCX_SPEFS="$$(foreach corner,slow typ fast,$$(2)/$$(corner).spef $$(view_rc_$$(corner)))" \
	openroad -exit -no_init -threads $$(ECO_THREADS) scripts/extract_rcx.tcl > $$(2)/extract.log 2>&1 \
	|| { tail -5 $$(2)/extract.log; exit 1; }

# Report of a routed DEF in every mode at both corners: $$(1) DEF, $$(2) folder, $$(3) library kind
$(1)_report = rm -f $$(2)/report.txt; \
	for mode in $$(ECO_MODES); do for corner in slow fast; do \
		libraries="$$(call $(1)_$$(3),slow)"; \
		if [ $$$$corner = fast ]; then libraries="$$(call $(1)_$$(3),fast)"; fi; \
		REPORT_LEFS="$$($(1)_lefs)" REPORT_DEF=$$(1) REPORT_LIBS="$$$$libraries" \
		REPORT_SDC=constraints/$$($(1)_design).$$$$mode.sdc REPORT_SPEF=$$(2)/$$$$corner.spef \
		REPORT_LABEL="$$$$mode $$$$corner" REPORT_OUT=$$(2)/$$$$mode.$$$$corner.txt \
		REPORT_SETUP_TARGET=$$(ECO_SETUP_TARGET) REPORT_HOLD_TARGET=$$(ECO_HOLD_TARGET) \
		openroad -exit -no_init -threads $$(ECO_THREADS) scripts/round_report.tcl \
			> $$(2)/$$$$mode.$$$$corner.log 2>&1 || { tail -5 $$(2)/$$$$mode.$$$$corner.log; exit 1; }; \
		cat $$(2)/$$$$mode.$$$$corner.txt >> $$(2)/report.txt; \
	done; done; \
	grep -h "Round report" $$(2)/report.txt

# One round: $$(1) input database, $$(2) folder of the extraction it reads, $$(3) output folder,
# $$(4) a test mode for a round that mends hold alone
$(1)_round = ECO_DB_IN=$$(1) ECO_DB_OUT=$$(3)/round.odb ECO_DEF_OUT=$$(3)/round.def \
	ECO_NETLIST_OUT=$$(3)/round.v ECO_SUMMARY=$$(3)/summary.txt \
	ECO_LIBS_slow="$$(call $(1)_libs,slow)" ECO_LIBS_fast="$$(call $(1)_libs,fast)" \
	ECO_SPEF_slow=$$(2)/slow.spef ECO_SPEF_fast=$$(2)/fast.spef \
	ECO_SDC=constraints/$$($(1)_design).$$(or $$(4),func).sdc SCAN_EN_FREE=1 ECO_HOLD_ONLY=$$(if $$(4),1,0) \
	ECO_SETRC=$$($(1)_setrc) \
	ECO_ROUTE_SETUP=$$($(1)_route) MIN_ROUTING_LAYER=$$(word 1,$$($(1)_layers)) \
	MAX_ROUTING_LAYER=$$(word 2,$$($(1)_layers)) ECO_DONT_USE="$$(ECO_DONT_USE)" \
	ECO_BANNED="$$($(1)_banned)" ECO_REPLACEMENTS="$$(ECO_REPLACEMENTS)" \
	ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
	ECO_CAP_MARGIN=$$(ECO_CAP_MARGIN) ECO_SLEW_MARGIN=$$(ECO_SLEW_MARGIN) \
	ECO_FILL_CELLS="$$(ECO_FILL_CELLS)" ECO_THREADS=$$(ECO_THREADS) \
	$$(PNR_EXE) -exit -no_init -threads $$(ECO_THREADS) flow/common/eco_round.tcl > $$(3)/round.log 2>&1 \
	|| { tail -20 $$(3)/round.log; exit 1; }; \
	grep -h "ECO round:" $$(3)/summary.txt

$(1)_orfs = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(CURDIR)/flow/$$($(1)_design)/config.mk PROJECT_ROOT=$$(CURDIR) \
	WORK_HOME=$$(abspath $$($(1)_dir)/flow) OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(ECO_THREADS) \
	FLOW_VARIANT=$$($(1)_variant) SKIP_REPORT_METRICS=1 RCX_RULES=$$($(1)_rules) $$($(1)_orfs_args)
$(1)_results = $$($(1)_dir)/flow/results/ihp-sg13g2/$$($(1)_design)/$$($(1)_variant)

# Frozen layout
$$($(1)_dir)/start/report.txt: $$($(1)_def) $$($(1)_inputs) scripts/extract_rcx.tcl scripts/round_report.tcl
	mkdir -p $$(@D)
	$$(call $(1)_extract,$$($(1)_def),$$(@D))
	$$(call $(1)_report,$$($(1)_def),$$(@D),start_libs)

# First round
# A layout with no banned cell whose own report meets every target passes through unchanged.
$$($(1)_dir)/round1/report.txt: $$($(1)_dir)/start/report.txt $$($(1)_db) flow/common/eco_round.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	if [ -z "$$(strip $$($(1)_banned))" ] && ! grep -q MISSED $$<; then \
		echo "The layout meets every target, so round 1 is a copy of it"; \
		cp $$($(1)_db) $$(@D)/round.odb; cp $$($(1)_def) $$(@D)/round.def; \
		cp $$(<D)/*.spef $$(<D)/report.txt $$(@D); \
	else \
		$$(call $(1)_round,$$($(1)_db),$$($(1)_dir)/start,$$(@D)); \
		$$(call $(1)_extract,$$(@D)/round.def,$$(@D)); \
		$$(call $(1)_report,$$(@D)/round.def,$$(@D),libs); \
	fi

# Second round, where the first missed
$$($(1)_dir)/round2/report.txt: $$($(1)_dir)/round1/report.txt
	rm -rf $$(@D) && mkdir -p $$(@D)
	if grep -q MISSED $$<; then \
		$$(call $(1)_round,$$($(1)_dir)/round1/round.odb,$$($(1)_dir)/round1,$$(@D)); \
		$$(call $(1)_extract,$$(@D)/round.def,$$(@D)); \
		$$(call $(1)_report,$$(@D)/round.def,$$(@D),libs); \
	else \
		echo "Round 1 met every target, so round 2 is a copy of it"; \
		cp $$(<D)/round.odb $$(<D)/round.def $$(<D)/*.spef $$(<D)/report.txt $$(@D); \
	fi

# Hold rounds of the test modes: $$(1) folder of the round before, $$(2) output folder, $$(3) mode
# The rounds above time the functional mode, where an output launched on clk_reg counts its budget
# from the mean arrival on clk_reg. In shift and capture every register runs on clk, whose mean
# arrival comes later, so such an output has less hold there. The rounds time in the router, which
# reads a budget's reference register at its late arrival in a hold check, as flat timing does, so
# they mend what flat timing would miss. A round whose mode already meets the hold margin passes the
# layout through, with the extraction and report of the round before.
$(1)_hold_round = $$(call $(1)_round,$$(1)/round.odb,$$(1),$$(2),$$(3)); \
	if grep -q "passed through" $$(2)/summary.txt; then \
		cp $$(1)/*.spef $$(1)/report.txt $$(2); \
	else \
		$$(call $(1)_extract,$$(2)/round.def,$$(2)); \
		$$(call $(1)_report,$$(2)/round.def,$$(2),libs); \
	fi

$$($(1)_dir)/shift/report.txt: $$($(1)_dir)/round2/report.txt constraints/$$($(1)_design).shift.sdc
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call $(1)_hold_round,$$(<D),$$(@D),shift)

$$($(1)_dir)/capture/report.txt: $$($(1)_dir)/shift/report.txt constraints/$$($(1)_design).capture.sdc
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call $(1)_hold_round,$$(<D),$$(@D),capture)

# Final DEF, netlist and GDS from the flow's last steps, as a stage of its own variant
$$($(1)_results)/6_final.odb $$($(1)_results)/6_final.def $$($(1)_results)/6_final.v &: \
		$$($(1)_dir)/capture/report.txt
	mkdir -p $$($(1)_results)
	cp $$($(1)_dir)/capture/round.odb $$($(1)_results)/6_1_fill.odb
	cp $$($(1)_fill_sdc) $$($(1)_results)/6_1_fill.sdc
	$$($(1)_orfs) do-6_report

$$($(1)_results)/6_final.gds: $$($(1)_results)/6_final.def $$($(1)_gds_inputs)
	$$($(1)_orfs) do-gds

$$($(1)_dir)/final.%: $$($(1)_results)/6_final.%
	cp $$< $$@

endef

$(eval $(call eco_level,top_round))
$(eval $(call eco_level,part_eco))
$(eval $(call eco_level,top_eco))

.PHONY: reacher_mud-round eco-mud_part eco-reacher_mud eco

# Closing round of the top: its final DEF, netlist and GDS stand in REACHER_MUD_ROUND
reacher_mud-round: $(foreach kind,def v gds,$(REACHER_MUD_ROUND)/final.$(kind))

# Partition views under the updated kit
# The abstract is the frozen one, since the ECO keeps outline and pins. Each corner's timing view
# is written in a session of its own, as in the flow.
$(ECO_PART_VIEWS)/mud_part.lef: $(MUD_PART_VIEWS)/mud_part.lef
	mkdir -p $(@D)
	cp $< $@

$(ECO_PART_VIEWS)/mud_part.views.sdc: constraints/mud_part.func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(ECO_PART_VIEWS)/mud_part_%.lib: $(part_eco_results)/6_final.odb $(ECO_PART_VIEWS)/mud_part.views.sdc \
		flow/common/timing_views.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(call part_eco_libs,$*)" VIEW_DB=$< VIEW_SDC=$(ECO_PART_VIEWS)/mud_part.views.sdc \
	VIEW_RC_RULES=$(KIT_UPDATE_RULES) VIEW_RC_SCALE=$(view_rc_$*) VIEW_LIB=$@ VIEW_NAME=mud_part SCAN_EN_FREE=1 \
	$(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/common/timing_views.tcl > $(@:.lib=.log) 2>&1 \
		|| { tail -20 $(@:.lib=.log); exit 1; }
	grep -h "Clock insertion delay" $(@:.lib=.log)

.PRECIOUS: $(ECO_PART_VIEWS)/mud_part_%.lib

eco-mud_part: $(foreach kind,def v gds,$(ECO_PART)/final.$(kind)) $(ECO_PART_VIEWS)/mud_part.lef \
	$(foreach corner,slow typ fast,$(ECO_PART_VIEWS)/mud_part_$(corner).lib)

# Top views under the updated kit, from the same constraints as the frozen top's views
$(ECO_TOP_VIEWS)/reacher_mud.views.sdc: constraints/reacher_mud.func.sdc flow/eco.mk
	mkdir -p $(@D)
	grep -v -e '^ *set_driving_cell' -e '^ *set_false_path -from $$scan_inputs$$' $< > $@
	! grep -q -e set_driving_cell -e 'set_false_path -from $$scan_inputs' $@

$(ECO_TOP_VIEWS)/reacher_mud_%.lib: $(top_eco_results)/6_final.odb $(ECO_TOP_VIEWS)/reacher_mud.views.sdc \
		flow/common/timing_views.tcl $(top_eco_inputs)
	VIEW_CORNER=$* VIEW_LIBS="$(call top_eco_libs,$*)" VIEW_DB=$< VIEW_SDC=$(ECO_TOP_VIEWS)/reacher_mud.views.sdc \
	VIEW_RC_RULES=$(KIT_UPDATE_RULES) VIEW_RC_SCALE=$(view_rc_$*) VIEW_LIB=$@ \
	VIEW_LEF=$(if $(filter slow,$*),$(ECO_TOP_VIEWS)/reacher_mud.lef) VIEW_NAME=reacher_mud SCAN_EN_FREE=1 \
	$(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/common/timing_views.tcl > $(@:.lib=.log) 2>&1 \
		|| { tail -20 $(@:.lib=.log); exit 1; }
	grep -h "Clock insertion delay" $(@:.lib=.log)

$(ECO_TOP_VIEWS)/reacher_mud.lef: $(ECO_TOP_VIEWS)/reacher_mud_slow.lib

.PRECIOUS: $(ECO_TOP_VIEWS)/reacher_mud_%.lib

eco-reacher_mud: $(foreach kind,def v gds,$(ECO_TOP)/final.$(kind)) $(ECO_TOP_VIEWS)/reacher_mud.lef \
	$(foreach corner,slow typ fast,$(ECO_TOP_VIEWS)/reacher_mud_$(corner).lib)

eco: eco-mud_part eco-reacher_mud

# Capacitance of the top's heavy nets in the flow's extraction, ours and sign-off's
# The flow's extraction is the layout tool's own, with the LEF's resistance, as the routed repair
# reads it, scaled to the slow corner. Sign-off's SPEF is read if its run has left one.
NET_LIMIT ?= 150
NET_PINS ?= u_weights.u_stream.mode[1]$$_DFFE_PN0P_/Q
SIGNOFF_TOP_SPEF ?= build/signoff/reacher_mud/parasitics/slow_1p08V_125C.spef
net_spefs = openrcx $(REACHER_MUD_ROUND)/start/slow.spef flow $(REACHER_MUD_ROUND)/nets/flow_slow.spef \
	$(if $(wildcard $(SIGNOFF_TOP_SPEF)),signoff $(SIGNOFF_TOP_SPEF))

.PHONY: reacher_mud-nets
reacher_mud-nets: $(REACHER_MUD_ROUND)/start/report.txt
	mkdir -p $(REACHER_MUD_ROUND)/nets
	EXTRACT_DB=$(top_round_db) EXTRACT_SPEF=$(REACHER_MUD_ROUND)/nets/flow_slow.spef \
	EXTRACT_RULES=$(ECO_RC_RULES) EXTRACT_SCALE=1.12 \
	$(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) scripts/extract_level.tcl > $(REACHER_MUD_ROUND)/nets/extract.log 2>&1
	CORR_LEFS="$(top_round_lefs)" CORR_DEF=$(top_round_def) CORR_LIBS="$(call top_round_libs,slow)" \
	CORR_SDC=constraints/reacher_mud.func.sdc CORR_SPEFS="$(net_spefs)" CORR_LIMIT=$(NET_LIMIT) \
	CORR_NETS='$(NET_PINS)' CORR_OUT=$(REACHER_MUD_ROUND)/nets/nets.txt \
	openroad -exit -no_init -threads $(ECO_THREADS) scripts/net_correlation.tcl

# Synthesized netlists under the updated kit
# Sign-off proves the ECO's netlist against the synthesized one, which must map onto the updated
# kit too. The same swaps as the ECO's give a copy that is logically the frozen netlist.
eco_synth_swaps = -e 's/\<sg13g2_buf_1\>/sg13g2_buf_2/g' -e 's/\<sg13g2_inv_1\>/sg13g2_inv_2/g' \
	-e 's/\<sg13g2_dlygate4sd[123]_1\>/sg13g2_buf_2/g'
eco_synth_copy = mkdir -p $(@D) && sed $(eco_synth_swaps) $< > $@ && \
	! grep -q -w -E '$(subst $(space),|,$(strip $(KIT_BANNED)))' $@

space := $(subst ,, )
$(ECO_PART)/synth.v: $(MUD_PART_BUILD)/synth.v
	$(eco_synth_copy)

$(ECO_TOP)/synth.v: $(REACHER_MUD_BUILD)/synth.v
	$(eco_synth_copy)

eco-mud_part: $(ECO_PART)/synth.v
eco-reacher_mud: $(ECO_TOP)/synth.v
