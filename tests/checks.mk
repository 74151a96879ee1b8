# Four-state reset simulation and scan shift simulation of both levels

CHECKS_BUILD = build/checks

# Netlists are taken as they stand in build/ and are not rebuilt from here.
XCHECK_PART_NETLISTS ?= build/mud_part/synth.v build/mud_part/final.v
XCHECK_TOP_NETLIST ?= $(wildcard build/reacher_mud/final.v)
SCAN_PART_NETLIST ?= build/mud_part/final.v
SCAN_TOP_NETLIST ?= build/reacher_mud/final.v

.PHONY: xcheck-part xcheck-top scan-part scan-top

# Reset simulation: the RTL first, then each netlist
xcheck-part:
	status=0; \
	for netlist in "" $(XCHECK_PART_NETLISTS); do \
		tools/xcheck.sh $(CHECKS_BUILD)/xcheck mud_part $$netlist || status=1; \
	done; \
	exit $$status

# The top's netlist runs with the partition's netlist, once layout has written it.
xcheck-top:
	status=0; \
	tools/xcheck.sh $(CHECKS_BUILD)/xcheck reacher_mud || status=1; \
	if [ -n "$(XCHECK_TOP_NETLIST)" ]; then \
		tools/xcheck.sh $(CHECKS_BUILD)/xcheck reacher_mud $(XCHECK_TOP_NETLIST) $(SCAN_PART_NETLIST) || status=1; \
	else \
		echo "xcheck reacher_mud: no top netlist yet, RTL only"; \
	fi; \
	exit $$status

# Scan shift through every chain of the stitched netlist
scan-part:
	scripts/scan_shift.sh $(CHECKS_BUILD)/scan/mud_part mud_part $(SCAN_PART_NETLIST)

scan-top:
	scripts/scan_shift.sh $(CHECKS_BUILD)/scan/reacher_mud reacher_mud $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
