# Timing models of the hand-off against flat timing of the same folder (needs tools/tools.mk, flow/flow.mk,
# flow/kit.mk, flow/eco.mk, flow/handoff.mk and tests/checks.mk)

# A model may promise at most this much more slack (ns) than its layout has, in any port group, corner
# and check. That stays well inside the 0.05 ns hold uncertainty and above what the model's lumped
# boundary nets cost (0.024 ns of hold on sb3 in release-1). A pessimistic model is reported, not failed.
MODEL_TOLERANCE ?= 0.03
MODEL_THREADS ?= 4
MODEL_MODES = func shift
MODEL_CORNERS = slow typ fast
MODEL_PARTITIONS = u_part0 u_part1 u_part2 u_part3
MODEL_SESSION = $(PNR_EXE) -exit -no_init -threads $(MODEL_THREADS)

# Netlists for flat timing, as <set>/<level>.v, and the folder of the summaries
MODEL_NETLISTS ?= $(HANDOFF)
MODEL_SUMMARY ?= $(HANDOFF)

# Port groups by level and mode
model_groups_reacher_mud_func = sb0 sb0_* sb1 sb1_* sb2 sb2_* sb3 sb3_* ce ce_* so so_* s_axi s_axi_*
model_groups_reacher_mud_shift = scan {scan_in[*] scan_out[*]}
model_groups_mud_part_func = smp {smp_* burst_start} wgt wgt_* sym sym_* reg reg_* rst rst_n
model_groups_mud_part_shift = scan {scan_in[*] scan_out[*]}

# Every AXI4-Lite output but s_axi_phase changes only at clk_reg edges, which the macro's model lacks.
model_divided_reacher_mud_func = s_axi_*ready s_axi_*valid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]

# Cell and SRAM views of each set and corner
model_cells_frozen_slow = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
model_cells_frozen_typ = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
model_cells_frozen_fast = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
model_cells_eco_slow = $(KIT_UPDATE_LIB_slow)
model_cells_eco_typ = $(KIT_UPDATE_LIB_typ)
model_cells_eco_fast = $(KIT_UPDATE_LIB_fast)
model_srams_mud_part = $(PART_SRAM)
model_srams_reacher_mud = $(TOP_SRAMS) $(PART_SRAM)
model_libs = $(model_cells_$(1)_$(3)) $(foreach sram,$(model_srams_$(2)),$(SRAM_VIEWS)/lib/$(sram)_$(eco_sram_$(3)).lib)

# Environment of one session: $(1) set, $(2) level, $(3) mode, $(4) corner
model_out = $(HANDOFF_LOGS)/$(1)/models/$(2).$(3).$(4)
model_env = MODEL_LEVEL=$(2) MODEL_SET=$(1) MODEL_MODE=$(3) MODEL_CORNER=$(4) MODEL_OUT=$(call model_out,$(1),$(2),$(3),$(4)) \
	MODEL_LIBS="$(call model_libs,$(1),$(2),$(4))" MODEL_SDC=$(HANDOFF)/$(1)/$(2).$(3).sdc \
	MODEL_GROUPS="$(model_groups_$(2)_$(3))" MODEL_DIVIDED_OUTPUTS="$(model_divided_$(2)_$(3))" \
	MODEL_VIEW=$(HANDOFF)/$(1)/$(2)_$(4).lib MODEL_FLAT=$(call model_out,$(1),$(2),$(3),$(4))/flat.txt \
	MODEL_TOLERANCE=$(MODEL_TOLERANCE) MODEL_SPEF=$(HANDOFF)/$(1)/$(2)_$(4).spef \
	MODEL_NETLISTS="$(MODEL_NETLISTS)/$(1)/$(2).v $(if $(filter reacher_mud,$(2)),$(MODEL_NETLISTS)/$(1)/mud_part.v)" \
	MODEL_PARTITIONS="$(if $(filter reacher_mud,$(2)),$(MODEL_PARTITIONS))" MODEL_PART_SPEF=$(HANDOFF)/$(1)/mud_part_$(4).spef

# Flat first, since it measures the clock arrivals of the budgets, then the macro against it
model_run = out=$(call model_out,$(1),$(2),$(3),$(4)); rm -rf $$out; mkdir -p $$out; \
	for way in flat macro; do \
		$(call model_env,$(1),$(2),$(3),$(4)) MODEL_WAY=$$way $(MODEL_SESSION) scripts/model_check.tcl > $$out/$$way.log 2>&1; \
		line=$$(grep -h "^Model check" $$out/$$way.log | tail -1); \
		line=$${line:-Model check $(2) $(1) $(3) $(4) $$way: FAIL (no verdict in $$out/$$way.log)}; \
		echo "$$line"; \
		if [ "$${line%: PASS*}" = "$$line" ]; then \
			reason=$$(echo "$$line" | sed -e 's/^[^(]*(//' -e 's/^tolerance [0-9.]* ns; //' -e 's/)$$//'); \
			failed="$$failed; $(3) $(4) $$way: $$reason"; \
		fi; \
	done; \
	cat $$out/compare.txt >> $$table.tmp 2>/dev/null || failed="$$failed; $(3) $(4): no table";

# Every mode and corner of one level, with its verdict: $(1) set, $(2) level
model_level = failed=""; \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(call model_run,$(1),$(2),$(mode),$(corner)))) \
	if [ -n "$$failed" ]; then echo "Model check $(2) $(1): FAIL ($$(echo "$$failed" | cut -c3-))"; status=1; \
	else echo "Model check $(2) $(1): PASS"; fi;

model_columns = '%-11s %-6s %-5s %-4s %-6s %-3s %-5s %8s %8s %8s  %s\n'

.PHONY: handoff-models handoff-models-frozen handoff-models-eco case-model-check

handoff-models: handoff-models-frozen handoff-models-eco

# Summary for integration: worst slack of each port group both ways, in ns, and their difference
handoff-models-frozen handoff-models-eco: handoff-models-%:
	mkdir -p $(MODEL_SUMMARY)/$* $(HANDOFF_LOGS)/$*/models
	@table=$(MODEL_SUMMARY)/$*/timing_model_check.txt; status=0; \
	{ echo "# Timing model against flat timing, worst slack in ns; difference is model minus flat,"; \
	  echo "# and a model may be at most $(MODEL_TOLERANCE) ns optimistic"; \
	  printf $(model_columns) level set corner mode group dir check model flat diff verdict; } > $$table.tmp; \
	$(call model_level,$*,mud_part) \
	$(call model_level,$*,reacher_mud) \
	mv $$table.tmp $$table; \
	exit $$status

# Bad input: the partition's slow view with wgt_ready's clock-to-output 0.3 ns faster
MODEL_CASE = $(HANDOFF_LOGS)/cases/model-check
check-cases: case-model-check
case-model-check: $(addprefix $(HANDOFF)/frozen/,mud_part.v mud_part_slow.lib mud_part_slow.spef mud_part.func.sdc)
	rm -rf $(MODEL_CASE) && mkdir -p $(MODEL_CASE) $(BAD)
	awk -v pin=wgt_ready -v shift=0.3 -f tests/cases/model_check/faster_arc.awk \
		$(HANDOFF)/frozen/mud_part_slow.lib > $(MODEL_CASE)/mud_part_slow.lib
	$(call model_env,frozen,mud_part,func,slow) MODEL_OUT=$(MODEL_CASE) MODEL_FLAT=$(MODEL_CASE)/flat.txt MODEL_WAY=flat \
		$(MODEL_SESSION) scripts/model_check.tcl > $(MODEL_CASE)/flat.log 2>&1 || { tail -3 $(MODEL_CASE)/flat.log; exit 1; }
	@$(call expect_fail,$(call model_env,frozen,mud_part,func,slow) MODEL_OUT=$(MODEL_CASE) MODEL_FLAT=$(MODEL_CASE)/flat.txt \
		MODEL_VIEW=$(MODEL_CASE)/mud_part_slow.lib MODEL_WAY=macro $(MODEL_SESSION) scripts/model_check.tcl,wgt out setup: model optimistic)
