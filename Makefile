# Reacher-MUD build: model, bench, layout of both levels, sign-off

SHELL := /bin/bash
PYTHON ?= python3

# Stages follow their inputs' content, not their dates
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py)

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/kit.mk
include tests/antenna.mk
include flow/eco_check.mk
include tests/checks.mk
include tests/timing.mk

RTL := $(sort $(wildcard rtl/*.v))

.PHONY: all model cases lint bench bench-part ci signoff clean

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

# Continuous integration: every step runs, and the summary line counts them
CI_STEPS ?= model lint ci-part-function ci-top-function mud_part-flow-gate mud_part-equiv \
	mud_part-early mud_part-floorplan-check reacher_mud-early reacher_mud-floorplan-check \
	mud_part-final reacher_mud-final scan-part scan-top xcheck-part xcheck-top check-cases

ci:
	$(SHELL) scripts/run_steps.sh $(CI_STEPS)

.PHONY: ci-part-function ci-top-function
ci-part-function:
	signoff run signoff/mud_part.toml --only lock,design,bench,mutants,coverage --out build/signoff/mud_part.ci

ci-top-function:
	signoff run signoff/reacher_mud.toml --only lock,design,bench,mutants,coverage --out build/signoff/reacher_mud.ci

# Constraints and taps before routing
.PHONY: mud_part-early reacher_mud-early
mud_part-early: mud_part-views
	signoff run signoff/mud_part.toml --early build/mud_part/placed.def --out build/signoff/mud_part.early

reacher_mud-early: reacher_mud-views
	signoff run signoff/reacher_mud.toml --early build/reacher_mud/placed.def --out build/signoff/reacher_mud.early

# Sign-off: every level rebuilt to GDS, the sign-off command on each, then the project's own
# checks of what the command does not measure. Every step runs, and the summary line counts them.
SIGNOFF_THREADS ?= 8
SIGNOFF_STEPS ?= signoff-part signoff-top mud_part-floorplan-check reacher_mud-floorplan-check \
	scan-part scan-top xcheck-part xcheck-top timing
signoff:
	STEPS_LABEL=signoff $(SHELL) scripts/run_steps.sh $(SIGNOFF_STEPS)

.PHONY: signoff-part signoff-top
signoff-part: mud_part-final mud_part-abstract
	signoff run signoff/mud_part.toml --record -j $(SIGNOFF_THREADS)

signoff-top: reacher_mud-final handoff-frozen
	signoff run signoff/reacher_mud.toml --record -j $(SIGNOFF_THREADS)

clean:
	rm -rf build/*
