# Four-state reset simulation and scan shift simulation of both levels

CHECKS_BUILD = build/checks

# Netlists are taken as they stand in build/ and are not rebuilt from here.
PART_NETLISTS ?= build/mud_part/synth.v build/mud_part/final.v
TOP_NETLISTS ?= build/reacher_mud/synth.v build/reacher_mud/final.v
PART_FINAL ?= build/mud_part/final.v
TOP_FINAL ?= build/reacher_mud/final.v

# Chains of the specification's Test section
SCAN_MAX_LENGTH ?= 1100
PART_CHAINS = 4
TOP_CHAINS = 16

.PHONY: xcheck-part xcheck-top scan-part scan-top check-cases

# Reset simulation: the RTL first, then each netlist
xcheck-part:
	status=0; \
	for netlist in "" $(PART_NETLISTS); do \
		tools/xcheck.sh reset $(CHECKS_BUILD)/xcheck mud_part $$netlist || status=1; \
	done; \
	exit $$status

# Each top netlist runs with the partition's netlist of the same stage.
xcheck-top:
	status=0; \
	tools/xcheck.sh reset $(CHECKS_BUILD)/xcheck reacher_mud || status=1; \
	for netlist in $(TOP_NETLISTS); do \
		tools/xcheck.sh reset $(CHECKS_BUILD)/xcheck reacher_mud $$netlist build/mud_part/$$(basename $$netlist) || status=1; \
	done; \
	exit $$status

# Scan chains of the stitched netlists
scan-part:
	SCAN_CHAINS=$(PART_CHAINS) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
		scripts/scan_shift.sh $(CHECKS_BUILD)/scan/mud_part mud_part $(PART_FINAL)

scan-top:
	SCAN_CHAINS=$(TOP_CHAINS) SCAN_PARTITION_CHAINS=$(PART_CHAINS) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
		scripts/scan_shift.sh $(CHECKS_BUILD)/scan/reacher_mud reacher_mud $(TOP_FINAL) $(PART_FINAL)

# Bad inputs
# Each case edits a copy of a final netlist with a script from tests/cases/ and passes only when the
# check fails on it.
BAD = $(CHECKS_BUILD)/bad
comma = ,
CASES += case-scan-part-cut case-scan-top-cut case-scan-top-synchronizer case-scan-top-length \
	case-xcheck-part-floating case-xcheck-top-unreset case-floorplan-part-utilization case-floorplan-top \
	case-floorplan-part-diode kit-update-case
expect_fail = if $(1) > $(BAD)/$@.log 2>&1; then \
		tail -3 $(BAD)/$@.log; echo "$@: FAIL, the check passed on a bad input"; exit 1; \
	elif ! grep -q "$(2)" $(BAD)/$@.log; then \
		tail -3 $(BAD)/$@.log; echo "$@: FAIL, the check failed without \"$(2)\""; exit 1; \
	else \
		grep -h "FAIL\|ERROR" $(BAD)/$@.log | head -4; echo "$@: PASS, the check failed on its bad input"; \
	fi

.PHONY: $(CASES)
check-cases: $(CASES)

case-scan-part-cut:
	mkdir -p $(BAD)/$@
	awk -v link=1500 -f tests/cases/scan/cut_link.awk $(PART_FINAL) > $(BAD)/$@/final.v
	@$(call expect_fail,$(MAKE) --no-print-directory scan-part CHECKS_BUILD=$(BAD)/$@ PART_FINAL=$(BAD)/$@/final.v,no marker at scan_out)

case-scan-top-cut:
	mkdir -p $(BAD)/$@
	awk -v link=2500 -f tests/cases/scan/cut_link.awk $(TOP_FINAL) > $(BAD)/$@/final.v
	@$(call expect_fail,$(MAKE) --no-print-directory scan-top CHECKS_BUILD=$(BAD)/$@ TOP_FINAL=$(BAD)/$@/final.v,no marker at scan_out)

case-scan-top-synchronizer:
	mkdir -p $(BAD)/$@
	awk -v flop=u_clkrst.u_core_reset.u_sync.stage1 -v chain=0 -f tests/cases/scan/end_on_synchronizer.awk \
		$(TOP_FINAL) $(TOP_FINAL) > $(BAD)/$@/final.v
	@$(call expect_fail,$(MAKE) --no-print-directory scan-top CHECKS_BUILD=$(BAD)/$@ TOP_FINAL=$(BAD)/$@/final.v,first stage of a synchronizer)

# The layout's own chains against a limit below their length
case-scan-top-length:
	mkdir -p $(BAD)
	@$(call expect_fail,$(MAKE) --no-print-directory scan-top CHECKS_BUILD=$(BAD)/$@ SCAN_MAX_LENGTH=1000,flip-flops$(comma) over 1000)

case-xcheck-part-floating:
	mkdir -p $(BAD)/$@
	awk -v port=sym_valid -f tests/cases/xcheck/float_output.awk $(PART_FINAL) > $(BAD)/$@/final.v
	@$(call expect_fail,tools/xcheck.sh reset $(BAD)/$@ mud_part $(BAD)/$@/final.v,sym_valid unknown)

case-xcheck-top-unreset:
	mkdir -p $(BAD)/$@
	awk -v register=u_regs.b_valid -f tests/cases/xcheck/drop_reset.awk $(TOP_FINAL) > $(BAD)/$@/final.v
	@$(call expect_fail,tools/xcheck.sh reset $(BAD)/$@ reacher_mud $(BAD)/$@/final.v $(PART_FINAL),s_axi_bvalid unknown)

# The partition's placement against a utilization target it does not meet
case-floorplan-part-utilization:
	mkdir -p $(BAD)
	@$(call expect_fail,$(MAKE) --no-print-directory mud_part-floorplan-check MUD_PART_UTIL_TARGET=60,is not within)

# The placed top after the faults of tests/cases/floorplan/top_floorplan_bad.tcl
case-floorplan-top:
	mkdir -p $(BAD)
	@$(call expect_fail,$(MAKE) --no-print-directory reacher_mud-floorplan-check \
		REACHER_MUD_CHECK_EDIT=tests/cases/floorplan/top_floorplan_bad.tcl,the column channel is)

# The routed partition with one input diode removed and one moved 60 um away
case-floorplan-part-diode:
	mkdir -p $(BAD)
	@$(call expect_fail,$(MAKE) --no-print-directory mud_part-route-check \
		MUD_PART_CHECK_EDIT=tests/cases/floorplan/part_diode_bad.tcl,no antenna diode within)

# Hand-off constraints that must not read clean: a port that does not exist, and the sign-off
# helper still sourced. Both run on the partition's files of the frozen hand-off folder.
HANDOFF_CASE_FOLDER ?= $(HANDOFF)/frozen
handoff_sdc_case = $(call handoff_env,$(HANDOFF_CASE_FOLDER),mud_part) HANDOFF_SDC=tests/cases/handoff_sdc/$(1) \
	HANDOFF_CHECK_OUT=$(BAD)/$@/check $(HANDOFF_SESSION) scripts/handoff_sdc_check.tcl

.PHONY: case-handoff-sdc-port case-handoff-sdc-helper
check-cases: case-handoff-sdc-port case-handoff-sdc-helper

case-handoff-sdc-port: $(call handoff_inputs,$(HANDOFF_CASE_FOLDER),mud_part)
	mkdir -p $(BAD)/$@
	@$(call expect_fail,$(call handoff_sdc_case,mud_part.missing_port.sdc),port 'smp_strobe' not found)

case-handoff-sdc-helper: $(call handoff_inputs,$(HANDOFF_CASE_FOLDER),mud_part)
	mkdir -p $(BAD)/$@
	@$(call expect_fail,$(call handoff_sdc_case,mud_part.helper.sdc),names /opt/signoff)

# Hand-off netlists that must not pass: the flow's netlist without antenna diodes (the port diodes
# and the antenna repair's) against the parasitics, and the timing netlist, which has no supply pins
# or fill cells, against the GDS
.PHONY: case-handoff-spef-names case-handoff-lvs-netlist
check-cases: case-handoff-spef-names case-handoff-lvs-netlist

case-handoff-spef-names: $(call handoff_inputs,$(HANDOFF_CASE_FOLDER),mud_part) $(HANDOFF_CASE_FOLDER)/mud_part.func.sdc \
		$(MUD_PART_BUILD)/final.v
	mkdir -p $(BAD)/$@
	@$(call expect_fail,$(call handoff_env,$(HANDOFF_CASE_FOLDER),mud_part) HANDOFF_NETLIST=$(MUD_PART_BUILD)/final.v \
		HANDOFF_SDC=$(HANDOFF_CASE_FOLDER)/mud_part.func.sdc HANDOFF_CHECK_OUT=$(BAD)/$@/check \
		$(HANDOFF_SESSION) scripts/handoff_sdc_check.tcl,instance \(port_diode_\|ANTENNA_\).* not found)

case-handoff-lvs-netlist: $(HANDOFF_CASE_FOLDER)/mud_part.v $(HANDOFF_CASE_FOLDER)/mud_part.gds
	mkdir -p $(BAD)
	@$(call expect_fail,$(call handoff_lvs_check,$(HANDOFF_CASE_FOLDER),mud_part,$(HANDOFF_CASE_FOLDER)/mud_part.v),supply pin V[DS][DS] on nothing)

# The same checks on the ECO's netlists
.PHONY: scan-part-eco scan-top-eco xcheck-part-eco xcheck-top-eco
ECO_PART_FINAL = $(ECO_BUILD)/mud_part/final.v
ECO_TOP_FINAL = $(ECO_BUILD)/reacher_mud/final.v

scan-part-eco:
	$(MAKE) --no-print-directory scan-part CHECKS_BUILD=$(CHECKS_BUILD)/eco PART_FINAL=$(ECO_PART_FINAL)

scan-top-eco:
	$(MAKE) --no-print-directory scan-top CHECKS_BUILD=$(CHECKS_BUILD)/eco TOP_FINAL=$(ECO_TOP_FINAL) \
		PART_FINAL=$(ECO_PART_FINAL)

xcheck-part-eco:
	tools/xcheck.sh reset $(CHECKS_BUILD)/eco/xcheck mud_part $(ECO_PART_FINAL)

xcheck-top-eco:
	tools/xcheck.sh reset $(CHECKS_BUILD)/eco/xcheck reacher_mud $(ECO_TOP_FINAL) $(ECO_PART_FINAL)
