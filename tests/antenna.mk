# Stricter antenna check of both levels' GDS (the kit's deck counts diodes that only a higher metal joins)

ANTENNA_BUILD = build/checks/antenna

.PHONY: antenna-part antenna-top case-antenna-plate
antenna-part: $(MUD_PART_BUILD)/final.gds
	scripts/antenna_strict.sh $< mud_part $(ANTENNA_BUILD)/mud_part

antenna-top: $(REACHER_MUD_BUILD)/final.gds
	scripts/antenna_strict.sh $< reacher_mud $(ANTENNA_BUILD)/reacher_mud

# One gate under a large Metal1 plate with no diode
CASES += case-antenna-plate
case-antenna-plate:
	mkdir -p $(BAD) $(ANTENNA_BUILD)/$@
	$(PYTHON) tests/cases/antenna/long_plate.py $(ANTENNA_BUILD)/$@/long_plate.gds
	@$(call expect_fail,scripts/antenna_strict.sh $(ANTENNA_BUILD)/$@/long_plate.gds long_plate $(ANTENNA_BUILD)/$@,Ant.b_Metal1: 1)

# The ECO's layouts
.PHONY: antenna-part-eco antenna-top-eco
antenna-part-eco: $(ECO_BUILD)/mud_part/final.gds
	scripts/antenna_strict.sh $< mud_part $(ANTENNA_BUILD)/mud_part_eco

antenna-top-eco: $(ECO_BUILD)/reacher_mud/final.gds
	scripts/antenna_strict.sh $< reacher_mud $(ANTENNA_BUILD)/reacher_mud_eco
