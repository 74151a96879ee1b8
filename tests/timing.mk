# Flat timing across the hierarchy, clock report and summed IR drop (needs tools/tools.mk and flow/flow.mk)

# Layouts are read as they stand in build/ and never rebuilt from here.
TIMING_BUILD ?= build/checks/timing
TIMING_WORK ?= $(CURDIR)/build/checks/timing/work
TIMING_THREADS ?= 4
TIMING_MODES ?= func shift capture
TIMING_CORNERS ?= slow fast
TIMING_PARTITIONS ?= u_part0 u_part1 u_part2 u_part3
TIMING_PART_DB ?= $(MUD_PART_RESULTS)/6_final.odb
TIMING_TOP_DB ?= $(REACHER_MUD_ROUND_RESULTS)/6_final.odb
SIGNOFF_BUILD ?= build/signoff

# Flat timing passes when setup and hold slack are at least this (ns) in every mode at both
# corners, and every unconstrained endpoint is listed with its reason.
TIMING_SLACK_LIMIT ?= 0.0
TIMING_EXCUSED ?= scripts/flat_unconstrained.txt

# Parasitics: "own" extracts them and the netlists from each level's final database, "signoff" takes
# the netlists and parasitics of each level's last sign-off run.
TIMING_PARASITICS ?= own
ifeq ($(filter own signoff,$(TIMING_PARASITICS)),)
$(error TIMING_PARASITICS must be own or signoff, not $(TIMING_PARASITICS))
endif

# Cell views and extraction rules: the installed kit's, or the updated kit's for the ECO
TIMING_CELLS_slow ?= $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIMING_CELLS_fast ?= $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TIMING_RULES ?= $(KIT_DIR)/rcx_patterns.rules
timing_libs_slow = $(TIMING_CELLS_slow) \
	$(foreach sram,$(TOP_SRAMS) $(PART_SRAM),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
timing_libs_fast = $(TIMING_CELLS_fast) \
	$(foreach sram,$(TOP_SRAMS) $(PART_SRAM),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
timing_signoff_corner_slow = slow_1p08V_125C
timing_signoff_corner_fast = fast_1p32V_m40C
timing_db_mud_part = $(TIMING_PART_DB)
timing_db_reacher_mud = $(TIMING_TOP_DB)

ifeq ($(TIMING_PARASITICS),signoff)
timing_netlist = $(SIGNOFF_BUILD)/$(1)/layout/final.v
timing_spef = $(SIGNOFF_BUILD)/$(1)/parasitics/$(timing_signoff_corner_$(2)).spef
else
timing_netlist = $(TIMING_WORK)/$(1)/final.v
timing_spef = $(TIMING_WORK)/$(1)/$(2).spef
endif

# Environment of one flat session: $(1) mode, $(2) corner
timing_flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(timing_libs_$(2))" \
	FLAT_TOP_NETLIST=$(call timing_netlist,reacher_mud) FLAT_PART_NETLIST=$(call timing_netlist,mud_part) \
	FLAT_TOP_SPEF=$(call timing_spef,reacher_mud,$(2)) FLAT_PART_SPEF=$(call timing_spef,mud_part,$(2)) \
	FLAT_SDC=constraints/reacher_mud.$(1).sdc FLAT_PARTITIONS="$(TIMING_PARTITIONS)" \
	FLAT_EXCUSED=$(TIMING_EXCUSED) FLAT_SLACK_LIMIT=$(TIMING_SLACK_LIMIT)
timing_session = $(PNR_EXE) -exit -no_init -threads $(TIMING_THREADS)

.PHONY: timing timing-extract timing-flat timing-clocks timing-ir timing-cases

timing: timing-flat timing-clocks timing-ir timing-clock-tree

# Netlists and parasitics of both levels
# The databases are no prerequisites, so that make never starts the flow from here. Each run
# extracts afresh, which takes seconds.
timing_extract_run = log=$(TIMING_WORK)/$(1).$(or $(2),netlist).log; \
	EXTRACT_DB=$(timing_db_$(1)) \
	$(if $(2),EXTRACT_SPEF=$(call timing_spef,$(1),$(2)) EXTRACT_RULES=$(TIMING_RULES) \
		EXTRACT_SCALE=$(view_rc_$(2)),EXTRACT_NETLIST=$(call timing_netlist,$(1))) \
	$(timing_session) scripts/extract_level.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	grep -h "^Extraction:" $$log;

timing-extract:
ifeq ($(TIMING_PARASITICS),own)
	mkdir -p $(TIMING_WORK)
	$(foreach level,mud_part reacher_mud,$(call timing_extract_run,$(level)) \
		$(foreach corner,$(TIMING_CORNERS),$(call timing_extract_run,$(level),$(corner))))
else
	@echo "timing: netlists and parasitics of the sign-off runs in $(SIGNOFF_BUILD)"
endif

# Flat timing in every mode at both corners, one session each
timing_flat_run = out=$(TIMING_BUILD)/flat/$(1).$(2); \
	$(call timing_flat_env,$(1),$(2)) FLAT_OUT=$$out \
	$(timing_session) scripts/flat_timing.tcl > $$out.log 2>&1 || status=1; \
	grep -h "^Flat timing" $$out.log || { echo "Flat timing $(1) $(2): FAIL (no verdict in $$out.log)"; status=1; };

timing-flat: timing-extract
	mkdir -p $(TIMING_BUILD)/flat
	status=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call timing_flat_run,$(mode),$(corner)))) \
	exit $$status

# Clock insertion and skew of both levels, one session a corner
timing_clock_run = out=$(TIMING_BUILD)/clocks/$(1); \
	$(call timing_flat_env,func,$(1)) FLAT_OUT=$$out \
	$(timing_session) scripts/clock_report.tcl > $$out.log 2>&1 || status=1; \
	grep -h "^Clock report" $$out.log || { echo "Clock report $(1): FAIL (no verdict in $$out.log)"; status=1; };

timing-clocks: timing-extract
	mkdir -p $(TIMING_BUILD)/clocks
	status=0; \
	$(foreach corner,$(TIMING_CORNERS),$(call timing_clock_run,$(corner))) \
	exit $$status

# Static IR drop of both levels added up, against the specification's 3% a rail
# Sign-off solves the grid at the typical corner, whose supply is 1.2 V.
TIMING_IR_PART ?= $(SIGNOFF_BUILD)/mud_part
TIMING_IR_TOP ?= $(SIGNOFF_BUILD)/reacher_mud
timing_ir_env = IR_PART_DIR=$(1) IR_TOP_DIR=$(2) IR_PARTITIONS="$(TIMING_PARTITIONS)" \
	IR_POWER_RAILS=VDD IR_GROUND_RAILS=VSS IR_SUPPLY_VOLTS=1.2 IR_LIMIT_PCT=3.0 IR_REPORT=$(strip $(3))

timing-ir:
	mkdir -p $(TIMING_BUILD)
	$(call timing_ir_env,$(TIMING_IR_PART),$(TIMING_IR_TOP),$(TIMING_BUILD)/ir.txt) tclsh scripts/ir_sum.tcl

# The same checks on the ECO's layouts, under the updated kit
.PHONY: timing-eco
timing-eco:
	$(MAKE) --no-print-directory timing TIMING_BUILD=build/checks/timing-eco \
		TIMING_WORK=$(CURDIR)/build/checks/timing-eco/work \
		TIMING_PART_DB=$(part_eco_results)/6_final.odb TIMING_TOP_DB=$(top_eco_results)/6_final.odb \
		TIMING_CELLS_slow=$(KIT_UPDATE_LIB_slow) TIMING_CELLS_fast=$(KIT_UPDATE_LIB_fast) \
		TIMING_RULES=$(KIT_UPDATE_RULES) TIMING_IR_PART=$(SIGNOFF_BUILD)/mud_part_eco \
		TIMING_IR_TOP=$(SIGNOFF_BUILD)/reacher_mud_eco TIMING_TREE_PART_VIEW=$(ECO_PART_VIEWS)/mud_part_slow.lib

# Clock tree of each level at the slow corner: transitions, cells, the register clock gate and the
# worst data transitions. Each level is read from its final database with its own slow parasitics,
# and the top sees its partitions through their timing view.
TIMING_TREE_PART_VIEW ?= $(REACHER_MUD_PART_VIEWS)/mud_part_slow.lib
timing_tree_libs_mud_part = $(SRAM_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib
timing_tree_libs_reacher_mud = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(TIMING_TREE_PART_VIEW)
timing_tree_env = TREE_LEVEL=$(1) TREE_DB=$(timing_db_$(1)) TREE_CELLS=$(TIMING_CELLS_slow) \
	TREE_LIBS="$(timing_tree_libs_$(1))" TREE_SPEF=$(call timing_spef,$(1),slow) \
	TREE_SDC=constraints/$(1).func.sdc
timing_tree_run = out=$(TIMING_BUILD)/clock_tree/$(1); \
	$(call timing_tree_env,$(1)) TREE_OUT=$$out.txt \
	$(timing_session) scripts/clock_tree_report.tcl > $$out.log 2>&1 || status=1; \
	grep -h -E "^Clock tree $(1): (FAIL|done|transition at every sink|transition at tree loads|data transition 1:|[0-9]+ data nets)" \
		$$out.log || { echo "Clock tree $(1): FAIL (no verdict in $$out.log)"; status=1; };

.PHONY: timing-clock-tree timing-clock-tree-eco
timing-clock-tree: timing-extract
	mkdir -p $(TIMING_BUILD)/clock_tree
	status=0; \
	$(foreach level,mud_part reacher_mud,$(call timing_tree_run,$(level))) \
	exit $$status

# The ECO's layouts under the updated kit, as timing-eco takes them
TIMING_ECO_BUILD ?= build/checks/timing-eco
TIMING_ECO_WORK ?= $(CURDIR)/build/checks/timing-eco/work
timing-clock-tree-eco:
	$(MAKE) --no-print-directory timing-clock-tree TIMING_BUILD=$(TIMING_ECO_BUILD) TIMING_WORK=$(TIMING_ECO_WORK) \
		TIMING_PART_DB=$(part_eco_results)/6_final.odb TIMING_TOP_DB=$(top_eco_results)/6_final.odb \
		TIMING_CELLS_slow=$(KIT_UPDATE_LIB_slow) TIMING_CELLS_fast=$(KIT_UPDATE_LIB_fast) \
		TIMING_RULES=$(KIT_UPDATE_RULES) TIMING_TREE_PART_VIEW=$(ECO_PART_VIEWS)/mud_part_slow.lib

# Bad inputs
# Each check runs on its case from tests/cases/timing and must fail with the expected reason.
timing_cases = tests/cases/timing
timing_case = log=$(TIMING_BUILD)/cases/$(1).log; \
	if $(2) > $$log 2>&1; then echo "case $(1): passed, but must fail"; status=1; \
	elif grep -q -E "$(strip $(3))" $$log; then echo "case $(1): failed as expected"; \
	else echo "case $(1): failed for another reason, see $$log"; status=1; fi;

timing-cases: timing-extract
	mkdir -p $(TIMING_BUILD)/cases
	status=0; \
	$(call timing_case,flat-slack,$(call timing_flat_env,func,slow) FLAT_SDC=$(timing_cases)/reacher_mud.func.tight.sdc \
		FLAT_OUT=$(TIMING_BUILD)/cases/flat-slack $(timing_session) scripts/flat_timing.tcl,setup slack .* below) \
	$(call timing_case,flat-unlisted,$(call timing_flat_env,func,slow) FLAT_EXCUSED=$(timing_cases)/unconstrained_short.txt \
		FLAT_OUT=$(TIMING_BUILD)/cases/flat-unlisted $(timing_session) scripts/flat_timing.tcl,is not listed) \
	$(call timing_case,flat-missing,$(call timing_flat_env,func,slow) FLAT_PART_SPEF=$(timing_cases)/no_such.spef \
		FLAT_OUT=$(TIMING_BUILD)/cases/flat-missing $(timing_session) scripts/flat_timing.tcl,missing or empty file) \
	$(call timing_case,clocks-unclocked,$(call timing_flat_env,func,slow) FLAT_SDC=$(timing_cases)/reacher_mud.unclocked.sdc \
		FLAT_OUT=$(TIMING_BUILD)/cases/clocks-unclocked $(timing_session) scripts/clock_report.tcl,no single clock) \
	$(call timing_case,ir-over,$(call timing_ir_env,$(timing_cases)/ir_over/mud_part,$(timing_cases)/ir_over/reacher_mud,\
		$(TIMING_BUILD)/cases/ir-over.txt) tclsh scripts/ir_sum.tcl,VDD drops .* over) \
	$(call timing_case,ir-missing,$(call timing_ir_env,$(timing_cases)/ir_over/mud_part,$(timing_cases)/ir_over/none,\
		$(TIMING_BUILD)/cases/ir-missing.txt) tclsh scripts/ir_sum.tcl,missing report) \
	$(call timing_case,tree-unclocked,$(call timing_tree_env,reacher_mud) TREE_SDC=$(timing_cases)/reacher_mud.unclocked.sdc \
		TREE_OUT=$(TIMING_BUILD)/cases/tree-unclocked.txt $(timing_session) scripts/clock_tree_report.tcl,no clock clk in) \
	$(call timing_case,tree-data-transition,$(call timing_tree_env,mud_part) TREE_SDC=$(timing_cases)/mud_part.heavy_outputs.sdc \
		TREE_OUT=$(TIMING_BUILD)/cases/tree-data-transition.txt $(timing_session) scripts/clock_tree_report.tcl,\
		data nets above 1\.263 ns) \
	exit $$status
