# Reacher-MUD build: model, bench, layout of both levels, sign-off

SHELL := /bin/bash
PYTHON ?= python3

# Stages follow their inputs' content, not their dates
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py)

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/kit.mk
include flow/eco.mk
include flow/handoff.mk
include tests/antenna.mk
include flow/eco_check.mk
include tests/checks.mk
include tests/timing.mk
include flow/model_check.mk

RTL := $(sort $(wildcard rtl/*.v))

.PHONY: all model cases lint bench bench-part bench-part-unit bench-weights mutant-proofs sram-estimate ci signoff clean

all: model lint

# Reference model and its vectors
model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

# RTL lint
lint:
	$(MAKE) --no-print-directory -C tests/unit/top lint-reacher_mud

# Testbench, coverage and mutants through sign-off
bench:
	signoff run signoff/reacher_mud.toml --only lock,design,bench --out build/signoff/reacher_mud.bench

bench-part:
	signoff run signoff/mud_part.toml --only lock,design,bench --out build/signoff/mud_part.bench

# Unit bench of the partition, every scenario, with its clock gates against an ungated copy
bench-part-unit:
	$(MAKE) --no-print-directory -C tests/unit/part

# Unit bench of the weight engine, every scenario
bench-weights:
	$(MAKE) --no-print-directory -C tests/unit/weights

# SRAM power of the sustained workload from access counts, and the open share of the RTL's clock gates
sram-estimate:
	$(SHELL) scripts/sram_estimate.sh build/power/estimate

# Mutants that no test can catch, each proved equivalent with a bad case that must fail. Every
# script runs, and the target fails if any of them fails.
MUTANT_PROOFS := $(sort $(wildcard tests/mutants/*.sh))

mutant-proofs:
	status=0; \
	for script in $(MUTANT_PROOFS); do \
		$(SHELL) $$script || { echo "FAILED $$script"; status=1; }; \
	done; \
	exit $$status

# Continuous integration: every step runs, and the summary line counts them
# Steps joined by '+' run side by side: the function checks, which read no layout, beside the
# partition's flow and then beside the top's layout (which routes the partition on the way but
# leaves its netlist to mud_part-final), and the checks that only read the built layouts together.
# Steps that build the same file stay apart. Threads: 8 for the layout and 8 for the function
# checks beside it.
CI_STEPS ?= model+lint+bench-weights+bench-part-unit+mutant-proofs+ci-part-function+mud_part-flow-gate \
	ci-top-function+reacher_mud-final mud_part-final \
	mud_part-equiv+reacher_mud-early+scan-part+scan-top+xcheck-part+xcheck-top \
	mud_part-early mud_part-floorplan-check reacher_mud-floorplan-check check-cases
CI_PART_THREADS ?= 8
CI_TOP_THREADS ?= 8

ci:
	$(SHELL) scripts/run_steps.sh $(CI_STEPS)

.PHONY: ci-part-function ci-top-function
ci-part-function:
	signoff run signoff/mud_part.toml --only lock,design,bench,mutants,coverage -j $(CI_PART_THREADS) \
		--out build/signoff/mud_part.ci

ci-top-function:
	signoff run signoff/reacher_mud.toml --only lock,design,bench,mutants,coverage -j $(CI_TOP_THREADS) \
		--out build/signoff/reacher_mud.ci

# Constraints and taps before routing
.PHONY: mud_part-early reacher_mud-early
mud_part-early: mud_part-views
	signoff run signoff/mud_part.toml --early build/mud_part/placed.def --out build/signoff/mud_part.early

reacher_mud-early: reacher_mud-views
	signoff run signoff/reacher_mud.toml --early build/reacher_mud/placed.def --out build/signoff/reacher_mud.early

# Sign-off: every level rebuilt to GDS, the sign-off command on each, the ECO of the late kit
# update on both levels and its sign-off, then the project's own checks of what the command does not
# measure. Every step runs, and the summary line counts them. Steps joined by '+' run side by side:
# the top's sign-off reads the partition's report, and the ECO's the frozen partition's layout.
SIGNOFF_THREADS ?= 6
SIGNOFF_STEPS ?= mud_part-layout signoff-part+reacher_mud-final \
	signoff-top+signoff-eco+antenna-part antenna-top+antenna-part-eco+antenna-top-eco+timing+timing-eco+power-whole-run \
	mud_part-floorplan-check reacher_mud-floorplan-check mud_part-route-check \
	scan-part scan-top scan-part-eco scan-top-eco xcheck-part xcheck-top xcheck-part-eco xcheck-top-eco \
	eco-check-part eco-check-top banned-cells-part banned-cells-top
signoff:
	STEPS_LABEL=signoff $(SHELL) scripts/run_steps.sh $(SIGNOFF_STEPS)

.PHONY: mud_part-layout signoff-part signoff-top signoff-eco signoff-part-eco signoff-top-eco
mud_part-layout: mud_part-final mud_part-abstract

signoff-part: mud_part-layout
	signoff run signoff/mud_part.toml --record -j $(SIGNOFF_THREADS)

signoff-top: reacher_mud-final handoff-frozen
	signoff run signoff/reacher_mud.toml --record -j $(SIGNOFF_THREADS)

# ECO: the partition first, then the top against the partition's new views
signoff-eco:
	$(MAKE) --no-print-directory signoff-part-eco
	$(MAKE) --no-print-directory signoff-top-eco

signoff-part-eco: eco-mud_part $(ECO_BUILD)/mud_part/frozen.def
	signoff run signoff/mud_part_eco.toml --record -j $(SIGNOFF_THREADS)

signoff-top-eco: eco-reacher_mud handoff-eco $(ECO_BUILD)/reacher_mud/frozen.def
	signoff run signoff/reacher_mud_eco.toml --record -j $(SIGNOFF_THREADS)

# The frozen layouts that the ECO sign-off compares with
# The updated kit has no Liberty for the banned cells, so sign-off could not tell a banned cell from
# its replacement and would count every swap as a change of logic. The copy names each banned
# master as the replacement that the ECO gives it (flow/eco.mk); places, nets and wires are the
# frozen ones.
$(ECO_BUILD)/mud_part/frozen.def: $(MUD_PART_BUILD)/final.def
	$(eco_synth_copy)

$(ECO_BUILD)/reacher_mud/frozen.def: $(REACHER_MUD_BUILD)/final.def
	$(eco_synth_copy)

# Power over the whole workload run, for the record beside the sign-off runs' window figures
# The partitions run first, since each top run names its partition's report. The top's run counts
# its own cells, and the record adds the partitions' whole-run figure.
WHOLE_RUN_THREADS ?= 4
.PHONY: power-whole-run
power-whole-run: mud_part-layout reacher_mud-final eco-mud_part eco-reacher_mud
	mkdir -p build/signoff
	status=0; \
	for pair in "mud_part mud_part_eco" "reacher_mud reacher_mud_eco"; do \
		pids=; \
		for name in $$pair; do \
			signoff run signoff/$$name.whole_run.toml --only power -j $(WHOLE_RUN_THREADS) \
				--out build/signoff/$$name.whole_run > build/signoff/$$name.whole_run.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do \
			wait $$pid || status=1; \
		done; \
	done; \
	for name in mud_part mud_part_eco reacher_mud reacher_mud_eco; do \
		grep -H "^figures:" build/signoff/$$name.whole_run.log || status=1; \
	done; \
	exit $$status

# Release bars of every level, on the layouts that make signoff built (nothing may be open)
# The four runs go side by side, each in its own folder.
RELEASE_THREADS ?= 4
RELEASE_CONFIGS = mud_part reacher_mud mud_part_eco reacher_mud_eco
.PHONY: release
release:
	mkdir -p build/signoff
	status=0; \
	for name in $(RELEASE_CONFIGS); do \
		signoff run signoff/$$name.toml --release -j $(RELEASE_THREADS) --out build/signoff/$$name.release \
			> build/signoff/$$name.release.log 2>&1 & \
	done; \
	for name in $(RELEASE_CONFIGS); do \
		wait -n || status=1; \
	done; \
	for name in $(RELEASE_CONFIGS); do \
		tail -1 build/signoff/$$name.release.log; \
		tail -1 build/signoff/$$name.release.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
