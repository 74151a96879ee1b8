# Reacher-MUD build: model, bench, layout of both levels, sign-off

SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk

RTL := $(sort $(wildcard rtl/*.v))

.PHONY: all model cases lint bench bench-part early ci signoff clean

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
	mud_part-early reacher_mud-early mud_part-floorplan-check

ci:
	$(SHELL) scripts/run_steps.sh $(CI_STEPS)

.PHONY: ci-part-function ci-top-function
ci-part-function:
	signoff run signoff/mud_part.toml --only lock,design,bench,mutants --out build/signoff/mud_part.ci

ci-top-function:
	signoff run signoff/reacher_mud.toml --only lock,design,bench,mutants --out build/signoff/reacher_mud.ci

# Constraints and taps before routing
.PHONY: mud_part-early reacher_mud-early
mud_part-early: mud_part-views
	signoff run signoff/mud_part.toml --early build/mud_part/placed.def --out build/signoff/mud_part.early

reacher_mud-early: build/reacher_mud/synth.v
	signoff run signoff/reacher_mud.toml --early build/reacher_mud/synth.v --out build/signoff/reacher_mud.early

clean:
	rm -rf build/*
