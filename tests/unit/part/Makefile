# Unit testbench of the partition, every scenario
ROOT       := $(abspath ../../..)
BUILD      ?= $(ROOT)/build/part-unit
THREADS    ?= 4
SEED       ?= 1
CMUL_COUNT ?= 3
KIT        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

SIMFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -j $(THREADS)
BENCH    := $(BUILD)/obj$(CMUL_COUNT)/Vmud_part_tb
SOURCES  := $(ROOT)/tests/unit/part/mud_part_tb.sv $(wildcard $(ROOT)/rtl/mud_part*.v $(ROOT)/rtl/mud_xform*.v) \
	$(ROOT)/rtl/mud_sram_2p.v $(ROOT)/rtl/mud_clock_gate.v
LIBRARY  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

RUNS ?= normal overrun drop mixed stall reset load late early engine drain clear quiet outage paced deadline

# Extra plusargs for every run, such as +gaps=10,10,10,11
PLUSARGS ?=

.PHONY: all build

# A run passes when it exits 0 and prints PASS; a crash or time-out fails it
define run_one
if timeout 600 $(BENCH) +scenario=$(1) +verilator+seed+$(SEED) $(PLUSARGS) > $(BUILD)/$(1).$(CMUL_COUNT).log 2>&1 \
	&& grep -qx 'PASS' $(BUILD)/$(1).$(CMUL_COUNT).log; then \
	echo "PASS $(1): $$(grep -m 1 '^clock gates' $(BUILD)/$(1).$(CMUL_COUNT).log)"; \
else \
	echo "FAIL $(1): $(BUILD)/$(1).$(CMUL_COUNT).log"; grep -m 5 'ERROR\|Fatal\|FAIL' $(BUILD)/$(1).$(CMUL_COUNT).log; \
	failed=$$((failed + 1)); \
fi;
endef

all: build
	@cd $(ROOT) && failed=0; \
	$(foreach run,$(RUNS),$(call run_one,$(run))) \
	echo "mud_part_tb: $$(( $(words $(RUNS)) - failed )) of $(words $(RUNS)) runs passed"; \
	[ $$failed -eq 0 ]

build: $(BENCH)

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(SIMFLAGS) --top-module mud_part_tb -GCMUL_COUNT=$(CMUL_COUNT) -Mdir $(dir $(BENCH)) \
		tests/unit/part/verilator.vlt $(SOURCES) $(addprefix -v ,$(LIBRARY)) > $(BUILD)/build.$(CMUL_COUNT).log 2>&1 \
		|| (tail -n 30 $(BUILD)/build.$(CMUL_COUNT).log; exit 1)
