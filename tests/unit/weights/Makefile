# Unit testbench of the weight engine
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/weights-unit
THREADS ?= 4
SEED    ?= 1

SIMFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS)
BENCH    := $(BUILD)/obj/Vtb_mud_weights
SOURCES  := $(ROOT)/tests/unit/weights/tb_mud_weights.sv $(wildcard $(ROOT)/rtl/mud_weights*.v) $(ROOT)/rtl/mud_sram_est.v $(ROOT)/rtl/mud_clock_gate.v

# Runs, each a name and its plusargs
RUNS := groups groups-ideal groups-seed2 frame frame-ideal ports w1 hazards reset disarm-held gate-drain gate-clear \
        gate-reset
groups_ARGS       := +test=groups
groups-ideal_ARGS := +test=groups +ideal
groups-seed2_ARGS := +test=groups
groups-seed2_SEED := 2
frame_ARGS        := +test=frame
frame-ideal_ARGS  := +test=frame +ideal
ports_ARGS        := +test=ports
w1_ARGS           := +test=w1
hazards_ARGS      := +test=hazards
reset_ARGS        := +test=reset
disarm-held_ARGS  := +test=disarm_held
gate-drain_ARGS   := +test=gate_drain
gate-clear_ARGS   := +test=gate_clear
gate-reset_ARGS   := +test=gate_reset

.PHONY: all build

# A run passes when it exits 0 and prints BENCH PASS; a crash or time-out fails it
define run_one
if timeout 300 $(BENCH) $($(1)_ARGS) +verilator+seed+$(or $($(1)_SEED),$(SEED)) > $(BUILD)/$(1).log 2>&1 \
	&& grep -qx 'BENCH PASS' $(BUILD)/$(1).log; then \
	echo "PASS $(1): $$(grep '^tb_mud_weights' $(BUILD)/$(1).log | tr '\n' ' ')"; \
else \
	echo "FAIL $(1): $(BUILD)/$(1).log"; grep -m 5 'ERROR\|Fatal\|timeout' $(BUILD)/$(1).log; \
	failed=$$((failed + 1)); \
fi;
endef

all: build
	@cd $(ROOT) && failed=0; \
	$(foreach run,$(RUNS),$(call run_one,$(run))) \
	echo "tb_mud_weights: $$(( $(words $(RUNS)) - failed )) of $(words $(RUNS)) runs passed"; \
	[ $$failed -eq 0 ]

build: $(BENCH)

$(BENCH): $(SOURCES) $(ROOT)/tests/unit/weights/files.f
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(SIMFLAGS) --top-module tb_mud_weights -Mdir $(BUILD)/obj \
		-f tests/unit/weights/files.f > $(BUILD)/build.log 2>&1 || (tail -n 30 $(BUILD)/build.log; exit 1)
