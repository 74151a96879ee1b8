# Lint and unit testbenches of the top-level units
ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
KIT   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUILD ?= $(ROOT)/build/top-unit

CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
         $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
MEMORIES := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

UNITS := mud_clkrst mud_regs mud_sched mud_dist mud_collect reacher_mud
BENCHES := clkrst regs sched collect

CLKRST_FILES := $(RTL)/mud_clkrst.v $(RTL)/mud_reset_sync.v $(RTL)/mud_sync.v $(RTL)/mud_clock_gate.v
SCHED_FILES := $(RTL)/mud_sched.v $(RTL)/mud_sram_plan.v

clkrst_FILES  := $(CLKRST_FILES) $(CELLS)
regs_FILES    := $(RTL)/mud_regs.v $(CLKRST_FILES) $(SCHED_FILES) $(CELLS) $(MEMORIES)
sched_FILES   := $(SCHED_FILES) $(RTL)/mud_dist.v $(MEMORIES)
collect_FILES := $(RTL)/mud_collect.v

SIMFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL
LIBRARY := $(addprefix -v ,$(CELLS) $(MEMORIES))

.PHONY: all lint $(BENCHES) $(addprefix lint-,$(UNITS))

all: lint $(BENCHES)

lint: $(addprefix lint-,$(UNITS))

mud_clkrst_LINT  := $(CLKRST_FILES)
mud_regs_LINT    := $(RTL)/mud_regs.v
mud_sched_LINT   := $(SCHED_FILES)
mud_dist_LINT    := $(RTL)/mud_dist.v
mud_collect_LINT := $(RTL)/mud_collect.v
reacher_mud_LINT := $(wildcard $(RTL)/*.v)

$(addprefix lint-,$(UNITS)): lint-%:
	verilator --lint-only -Wall -DFUNCTIONAL --top-module $* lint.vlt $($*_LINT) $(LIBRARY)

# Each bench prints "tb_NAME: N passed, N failed" and exits non-zero on a failure
$(BENCHES): %:
	mkdir -p $(BUILD)
	verilator $(SIMFLAGS) --top-module tb_$* -Mdir $(BUILD)/tb_$* tb_$*.sv $($*_FILES)
	$(BUILD)/tb_$*/Vtb_$*
