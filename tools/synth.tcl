# Synthesis of one hardened level with gatesyn (variables from tools/tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The slow corner comes first, because the first Liberty file sets the units.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the text stays under its own name, so that the sign-off check of the RTL
# against the netlist and the scan chains see the same flip-flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy of the top level
# SYNTH_BLACKBOXES names hardened partitions, which their Liberty view stands for, and
# SYNTH_KEEP_HIERARCHY the units that stay modules, so that every cell name begins with its unit's
# instance path (SYNTH_NETLIST_PATHS) and layout can find a unit's cells. Unset, synthesis runs as
# for a partition.
set box_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend box_options -blackbox $module
    }
}
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_HIERARCHY)
}
set netlist_options {-flat}
if {[info exists ::env(SYNTH_NETLIST_PATHS)] && $::env(SYNTH_NETLIST_PATHS)} {
    lappend netlist_options -paths
}

# Design
read_rtl -top $top {*}$box_options {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
# SYNTH_CLOCK_GATE names the gate cell where a level infers gates, and SYNTH_CLOCK_GATE_BITS the
# fewest and most registers behind one gate. The most is the fanout limit of the library, so that
# each gate drives its registers without a tree of its own.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    lassign $::env(SYNTH_CLOCK_GATE_BITS) least most
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $least -max_bits $most
}

# Build
synthesize -stages $out/stages
write_netlist {*}$netlist_options $out/$top.v
write_register_record -flat $out/$top.registers.tsv

# Reports
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
