# One level of a hand-off folder at one corner: netlist, libraries and parasitics
# Sourced by handoff_sdc.tcl and handoff_sdc_check.tcl, which define fail.
foreach name {HANDOFF_LEVEL HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach path [list {*}$::env(HANDOFF_LEFS) {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}

# Netlist
# The abstracts mark the SRAMs and partitions as blocks, so the clock arrival leaves them out as
# it does in the layout flow.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Parasitics
# The netlist must name every instance and pin that the parasitics name, antenna diodes included,
# so any warning of the reader stops the run, and every driver must be annotated afterwards.
# with_output_to_variable runs its body in a frame of its own, so the outcome is kept in globals.
with_output_to_variable text {
    set ::failed [catch {read_spef $::env(HANDOFF_SPEF)} ::message]
}
if {$::failed} {
    fail "read_spef $::env(HANDOFF_SPEF): $::message"
}
foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "read_spef: $line"
    }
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
puts "Parasitics: [file tail $::env(HANDOFF_SPEF)], every instance and pin found, every driver annotated"
