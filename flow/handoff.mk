# Hand-off to chip integration, of the frozen design and of the ECO (needs flow/flow.mk and flow/eco.mk)

HANDOFF ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF)/logs
ECO_BUILD ?= build/eco
HANDOFF_THREADS ?= 4
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow typ fast
HANDOFF_SESSION = openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_DB_SESSION = $(PNR_EXE) -exit -no_init -threads 1

# Timing session of one level at the slow corner: $(1) hand-off folder, $(2) level
# The top takes the partition's abstract and timing view from the same folder.
handoff_lefs_mud_part = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(PART_SRAM).lef
handoff_libs_mud_part = $(view_libs_slow)
handoff_lefs_reacher_mud = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(1)/mud_part.lef
handoff_libs_reacher_mud = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call top_srams_lib,slow_1p08V_125C) \
	$(1)/mud_part_slow.lib
handoff_inputs = $(1)/$(2).v $(1)/$(2)_slow.spef $(filter $(1)/%,$(call handoff_lefs_$(2),$(1)) $(call handoff_libs_$(2),$(1)))
handoff_env = HANDOFF_LEVEL=$(2) HANDOFF_LEFS="$(call handoff_lefs_$(2),$(1))" HANDOFF_LIBS="$(call handoff_libs_$(2),$(1))" \
	HANDOFF_NETLIST=$(1)/$(2).v HANDOFF_SPEF=$(1)/$(2)_slow.spef

handoff_copy = mkdir -p $(@D) && cp $< $@

# LVS netlist against the GDS of the same folder: $(1) folder, $(2) level, $(3) netlist
handoff_lvs_check = $(PYTHON) scripts/lvs_netlist_check.py --netlist $(3) --gds $(1)/$(2).gds --top $(2) \
	$(addprefix --lef ,$(call handoff_lefs_$(2),$(1)))
handoff_label_frozen = frozen
handoff_label_eco = ECO
handoff_source = $(patsubst $(CURDIR)/%,%,$(1))

# Files of one level: $(1) set, $(2) level, $(3) the level's build folder, $(4) its final database
# Each SPEF is written with the Liberty file of its corner. Each SDC is the mode's constraints with
# the clock references of the port budgets measured on this folder's netlist and slow parasitics,
# then read again on its own. Both netlists are written from the final database: the timing netlist
# holds every instance with a signal pin, antenna diodes included, and the LVS netlist every
# instance with its supply pins.
define handoff_level
handoff_files_$(1) += $(2).gds $(2).v $(2).lvs.v $(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc)
handoff_sources_$(1) += $(2).gds=copied=$(call handoff_source,$(3))/final.gds \
	$(2).v=written=$(call handoff_source,$(4)) $(2).lvs.v=written=$(call handoff_source,$(4)) \
	$(2).lef=copied=$(call handoff_source,$(3))/views/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib=copied=$(call handoff_source,$(3))/views/$(2)_$(corner).lib \
		$(2)_$(corner).spef=copied=$(call handoff_source,$(3))/views/$(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc=measured=constraints/$(2).$(mode).sdc)
handoff_checks_$(1) += $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(1)/$(2).$(mode).check) \
	$(HANDOFF_LOGS)/$(1)/$(2).lvs.check

$(HANDOFF)/$(1)/$(2).gds: $(3)/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2).lvs.v &: $(4) scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_LOGS)/$(1)
	HANDOFF_DB=$(4) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2).v HANDOFF_LVS_NETLIST=$(HANDOFF)/$(1)/$(2).lvs.v \
	$$(HANDOFF_DB_SESSION) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/$(1)/$(2).netlist.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/$(1)/$(2).netlist.log; rm -f $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2).lvs.v; exit 1; }
	grep -h "^Hand-off netlist" $(HANDOFF_LOGS)/$(1)/$(2).netlist.log

$(HANDOFF_LOGS)/$(1)/$(2).lvs.check: $(HANDOFF)/$(1)/$(2).lvs.v $(HANDOFF)/$(1)/$(2).gds scripts/lvs_netlist_check.py \
		$(filter $(HANDOFF)/$(1)/%,$(call handoff_lefs_$(2),$(HANDOFF)/$(1)))
	mkdir -p $$(@D)
	$$(call handoff_lvs_check,$(HANDOFF)/$(1),$(2),$(HANDOFF)/$(1)/$(2).lvs.v) > $$(basename $$@).log 2>&1; \
	cat $$(basename $$@).log
	grep -h "^LVS netlist.*: PASS" $$(basename $$@).log > $$@ || { rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/$(2).lef: $(3)/views/$(2).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(2)_%.lib: $(3)/views/$(2)_%.lib
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(2)_%.spef: $(3)/views/$(2)_%.lib
	mkdir -p $$(@D) && cp $(3)/views/$$(@F) $$@

$(HANDOFF)/$(1)/$(2).%.sdc: constraints/$(2).%.sdc scripts/handoff_sdc.tcl scripts/handoff_load.tcl \
		$(call handoff_inputs,$(HANDOFF)/$(1),$(2))
	mkdir -p $(HANDOFF_LOGS)/$(1)
	$(call handoff_env,$(HANDOFF)/$(1),$(2)) HANDOFF_SDC_IN=$$< HANDOFF_SDC=$$@ HANDOFF_LAYOUT=$(handoff_label_$(1)) HANDOFF_CORNER=slow \
	$$(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)/$$(@F).log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/$(1)/$$(@F).log; rm -f $$@; exit 1; }
	grep -h "^Hand-off SDC.*=" $(HANDOFF_LOGS)/$(1)/$$(@F).log

$(HANDOFF_LOGS)/$(1)/$(2).%.check: $(HANDOFF)/$(1)/$(2).%.sdc scripts/handoff_sdc_check.tcl scripts/handoff_load.tcl \
		$(call handoff_inputs,$(HANDOFF)/$(1),$(2))
	mkdir -p $$(@D)
	$(call handoff_env,$(HANDOFF)/$(1),$(2)) HANDOFF_SDC=$$< HANDOFF_CHECK_OUT=$$(basename $$@) \
	$$(HANDOFF_SESSION) scripts/handoff_sdc_check.tcl > $$(basename $$@).log 2>&1; \
	grep -h "^Hand-off SDC check" $$(basename $$@).log || tail -5 $$(basename $$@).log
	grep -h "^Hand-off SDC check.*: PASS" $$(basename $$@).log > $$@ || { rm -f $$@; exit 1; }
endef

# One hand-off folder: $(1) set, $(2) and $(3) build folders of partition and top, $(4) and $(5) their
# final databases
define handoff_set
$(call handoff_level,$(1),mud_part,$(2),$(4))
$(call handoff_level,$(1),reacher_mud,$(3),$(5))

$(HANDOFF)/$(1)/MANIFEST.txt: $$(addprefix $(HANDOFF)/$(1)/,$$(handoff_files_$(1)))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.txt $$(handoff_checks_$(1))
endef

# Manifest: checksum, file, how it was made and from what
$(HANDOFF)/%/MANIFEST.txt:
	{ echo "# sha256, file, how made (copied; written: the netlists by scripts/handoff_netlist.tcl from the"; \
	  echo "# final database; measured: the constraints written out by scripts/handoff_sdc.tcl on this"; \
	  echo "# folder's netlist and slow SPEF), source"; \
	  cd $(@D) && for entry in $(handoff_sources_$*); do \
		file=$${entry%%=*}; rest=$${entry#*=}; \
		printf '%s  %s  %s  %s\n' $$(sha256sum $$file | cut -c1-64) $$file $${rest%%=*} $${rest#*=} || exit 1; \
	done; } > $@.tmp
	mv $@.tmp $@

handoff_part_db = $(MUD_PART_RESULTS)/6_final.odb
handoff_top_db = $(REACHER_MUD_ROUND_RESULTS)/6_final.odb
$(eval $(call handoff_set,frozen,$(MUD_PART_BUILD),$(REACHER_MUD_BUILD),$(handoff_part_db),$(handoff_top_db)))
$(eval $(call handoff_set,eco,$(ECO_BUILD)/mud_part,$(ECO_BUILD)/reacher_mud,$(part_eco_results)/6_final.odb,$(top_eco_results)/6_final.odb))

# The timing models against flat timing of their folder (flow/model_check.mk)
handoff-models-frozen: handoff-frozen
handoff-models-eco: handoff-eco

.PHONY: handoff
handoff: handoff-frozen handoff-eco handoff-models
