# Late kit update: banned cells before the ECO, and the ECO layouts against the frozen ones
# (needs flow/flow.mk, and tests/checks.mk for the bad inputs)

ECO_BUILD ?= build/eco
ECO_CHECK = tclsh scripts/eco_check.tcl
BANNED_BUILD ?= build/checks/banned
BANNED_CELLS = tclsh scripts/banned_cells.tcl
BANNED_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef

.PHONY: eco-check-part eco-check-top banned-cells-part banned-cells-top

# Changed instances and banned cells left
eco-check-part: FROZEN_DEF ?= build/mud_part/final.def
eco-check-part: ECO_DEF ?= $(ECO_BUILD)/mud_part/final.def
eco-check-part:
	$(ECO_CHECK) mud_part $(FROZEN_DEF) $(ECO_DEF)

eco-check-top: FROZEN_DEF ?= build/reacher_mud/final.def
eco-check-top: ECO_DEF ?= $(ECO_BUILD)/reacher_mud/final.def
eco-check-top:
	$(ECO_CHECK) reacher_mud $(FROZEN_DEF) $(ECO_DEF)

# Banned cells, their replacements and the density around them
banned-cells-part: BANNED_DEF ?= build/mud_part/final.def
banned-cells-part:
	mkdir -p $(BANNED_BUILD)
	$(BANNED_CELLS) mud_part $(BANNED_DEF) $(BANNED_BUILD)/mud_part.txt $(BANNED_LEFS) \
		$(SRAM_VIEWS)/lef/$(PART_SRAM).lef

banned-cells-top: BANNED_DEF ?= build/reacher_mud/final.def
banned-cells-top:
	mkdir -p $(BANNED_BUILD)
	$(BANNED_CELLS) reacher_mud $(BANNED_DEF) $(BANNED_BUILD)/reacher_mud.txt $(BANNED_LEFS) \
		$(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(REACHER_MUD_PART_VIEWS)/mud_part.lef

# Bad inputs
# Every ECO DEF of tests/cases/eco_check/ is compared with frozen.def there. The good pair must pass,
# or a failure on the bad ones would prove nothing.
ECO_CASES = tests/cases/eco_check
ECO_CASE_CHECK = $(ECO_CHECK) eco_case $(ECO_CASES)/frozen.def
ECO_BAD_CASES = eco-case-banned eco-case-changed eco-case-empty eco-case-truncated eco-case-missing

.PHONY: eco-check-case eco-case-good $(ECO_BAD_CASES)
CASES += eco-check-case
eco-check-case: eco-case-good $(ECO_BAD_CASES)

eco-case-good:
	mkdir -p $(BAD)
	@if $(ECO_CASE_CHECK) $(ECO_CASES)/eco_good.def > $(BAD)/$@.log 2>&1; then \
		echo "$@: PASS, the check passed on its good pair"; \
	else \
		tail -3 $(BAD)/$@.log; echo "$@: FAIL, the check failed on a good pair"; exit 1; \
	fi

eco-case-banned:
	mkdir -p $(BAD)
	@$(call expect_fail,$(ECO_CASE_CHECK) $(ECO_CASES)/eco_banned.def,banned masters remain)

# Three of 30 instances changed: one resized, one moved, one added
eco-case-changed:
	mkdir -p $(BAD)
	@$(call expect_fail,$(ECO_CASE_CHECK) $(ECO_CASES)/eco_changed.def,changed besides the replacements)

eco-case-empty:
	mkdir -p $(BAD)
	@$(call expect_fail,$(ECO_CASE_CHECK) $(ECO_CASES)/eco_empty.def,has no COMPONENTS)

eco-case-truncated:
	mkdir -p $(BAD)
	@$(call expect_fail,$(ECO_CASE_CHECK) $(ECO_CASES)/eco_truncated.def,COMPONENTS has no END)

eco-case-missing:
	mkdir -p $(BAD)
	@$(call expect_fail,$(ECO_CASE_CHECK) $(ECO_CASES)/eco_missing.def,is missing)
