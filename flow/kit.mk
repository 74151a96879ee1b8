# Late kit update, written outside the checkout (needs KIT_DIR from flow/flow.mk)

KIT_UPDATE_DIR ?= build/kit
KIT_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_BANNED = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1

# Updated views for the ECO
KIT_UPDATE_LIB_slow = $(abspath $(KIT_UPDATE_DIR))/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_UPDATE_LIB_typ = $(abspath $(KIT_UPDATE_DIR))/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_UPDATE_LIB_fast = $(abspath $(KIT_UPDATE_DIR))/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_UPDATE_LEF = $(abspath $(KIT_UPDATE_DIR))/lef/sg13g2_tech.lef
KIT_UPDATE_CELL_LEF = $(abspath $(KIT_UPDATE_DIR))/lef/sg13g2_stdcell.lef
KIT_UPDATE_RULES = $(abspath $(KIT_UPDATE_DIR))/IHP_rcx_patterns.rules
KIT_UPDATE_SETRC = $(abspath $(KIT_UPDATE_DIR))/setRC.tcl

KIT_SOURCES = $(wildcard $(KIT_DIR)/lib/sg13g2_stdcell_*.lib) $(KIT_DIR)/lef/sg13g2_tech.lef \
	$(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/IHP_rcx_patterns.rules $(KIT_RC_RULES)

.PHONY: kit-update kit-update-case case-kit-update-edge case-kit-update-cell

$(KIT_UPDATE_DIR)/kit_update.txt: scripts/kit_update.tcl $(KIT_SOURCES)
	tclsh scripts/kit_update.tcl $(KIT_DIR) $(KIT_RC_RULES) $(KIT_UPDATE_DIR)

kit-update: $(KIT_UPDATE_DIR)/kit_update.txt

# Bad kits
# Each case copies the platform's views, takes out one value that the update must edit and passes
# only when the update fails on it.
kit_case_copy = rm -rf $(1) && mkdir -p $(1)/lib $(1)/lef \
	&& cp $(KIT_DIR)/lib/sg13g2_stdcell_*.lib $(1)/lib \
	&& cp $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(1)/lef \
	&& cp $(KIT_DIR)/setRC.tcl $(KIT_DIR)/IHP_rcx_patterns.rules $(1)
kit_case_run = tclsh scripts/kit_update.tcl $(BAD)/$@/platform $(KIT_RC_RULES) $(BAD)/$@/kit

kit-update-case: case-kit-update-edge case-kit-update-cell

case-kit-update-edge:
	$(call kit_case_copy,$(BAD)/$@/platform)
	sed -i -f tests/cases/kit_update/metal3_no_edge.sed $(BAD)/$@/platform/lef/sg13g2_tech.lef
	@$(call expect_fail,$(kit_case_run),Metal3 has no EDGECAPACITANCE)

case-kit-update-cell:
	$(call kit_case_copy,$(BAD)/$@/platform)
	sed -i -f tests/cases/kit_update/no_inv_1.sed $(BAD)/$@/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@$(call expect_fail,$(kit_case_run),sg13g2_inv_1 not found in sg13g2_stdcell_slow_1p08V_125C.lib)
