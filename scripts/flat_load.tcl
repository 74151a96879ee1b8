# Both levels linked flat, with each level's parasitics, and the top's constraints of one mode
# Sourced by flat_timing.tcl and clock_report.tcl, which define fail.
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC
        FLAT_PARTITIONS FLAT_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach path [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) \
        $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
file mkdir $::env(FLAT_OUT)

# Netlists
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design reacher_mud
foreach partition $::env(FLAT_PARTITIONS) {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mud_part"} {
        fail "no partition $partition in the top's netlist"
    }
}

# Parasitics
# Every warning of the reader means a net whose wires were dropped or joined wrongly, so any one
# stops the run, and every driver must be annotated afterwards.
proc read_level_spef {arguments} {
    with_output_to_variable text {
        set failed [catch {read_spef {*}$arguments} message]
    }
    set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $text]
    if {$failed || $warnings} {
        puts [join [lrange [split $text \n] 0 19] \n]
        fail "read_spef $arguments: [expr {$failed ? $message : "$warnings warnings"}]"
    }
}
read_level_spef [list $::env(FLAT_TOP_SPEF)]
foreach partition $::env(FLAT_PARTITIONS) {
    read_level_spef [list -path $partition $::env(FLAT_PART_SPEF)]
}

# Constraints of the mode
# The clock tree is built, so the constraints propagate every clock and count port budgets from the
# mean arrival at the registers.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    fail "read_sdc $::env(FLAT_SDC): $message"
}
with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unparsed annotation report: $annotation"
}
if {$unannotated || $partial} {
    fail "$unannotated drivers without parasitics and $partial in part"
}
