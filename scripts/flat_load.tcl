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

# Reference of the port budgets
# The top's port budgets count from the mean clock arrival at the top's own registers: in the top's
# sign-off and in its timing view each partition is a block whose registers are no sinks of the
# top's tree. Read flat, the partitions' registers (three quarters of all) would move the mean by
# their own insertion delay and put the reference on a partition register. So flat timing replaces
# each at_mean_arrival of the constraints by flat_top_reference: the top's registers that the clock
# reaches on its rising edge, without macros, clock gates and dividers, and the one nearest their
# mean arrival (midway between early and late). One corner is loaded in a flat session.
proc flat_top_reference {clock} {
    set clock [get_clocks $clock]
    if {[llength $clock] != 1} {
        fail "flat_top_reference: no single clock $clock"
    }
    set name [get_name $clock]
    set prefixes [lmap partition $::env(FLAT_PARTITIONS) {string cat $partition /}]
    set times {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set full [get_full_name $pin]
        if {[lsearch -exact $prefixes "[lindex [split $full /] 0]/"] >= 0} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        # A register behind a generated clock is listed under its master too, so the arrival
        # must come from this clock's own rising edge.
        with_output_to_variable text {
            report_arrival -digits 6 $pin
        }
        if {![regexp -line "^\\($name \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
            continue
        }
        if {$early eq "---" && $late eq "---"} {
            continue
        }
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "flat_top_reference: unparsed arrival at $full: $text"
        }
        dict set times $full [list [expr {($early + $late) / 2.0}] $pin]
    }
    if {![dict size $times]} {
        fail "flat_top_reference: clock $name reaches none of the top's registers"
    }
    set sum 0.0
    dict for {full entry} $times {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [dict size $times]}]
    set ranked {}
    dict for {full entry} $times {
        lappend ranked [list [expr {abs([lindex $entry 0] - $mean)}] $full [lindex $entry 1]]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off full pin
    puts [format "Flat reference of %s: %s, %.3f ns from the mean %.3f ns of %d top registers" \
        $name $full $off $mean [dict size $times]]
    return [list -clock $name -reference_pin $pin]
}

# Constraints of the mode
# The clock tree is built, so the constraints propagate every clock and count port budgets from the
# mean arrival at the top's registers (above). The constraints take at_mean_arrival from a file
# that they source, so each source here ends by pointing at_mean_arrival at flat_top_reference, and
# nested constraint files get it too.
set ::clock_tree_built 1
set ::flat_references 0
rename ::source ::flat_source
proc ::source {args} {
    set code [catch {uplevel 1 [list ::flat_source {*}$args]} result options]
    proc ::at_mean_arrival {clock} {
        incr ::flat_references
        flat_top_reference $clock
    }
    return -options $options $result
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    fail "read_sdc $::env(FLAT_SDC): $message"
}
rename ::source {}
rename ::flat_source ::source
puts "Flat constraints: $::flat_references port budget references on the top's registers"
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
