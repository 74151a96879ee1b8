# Setup and hold of a routed DEF at one corner and mode, on the parasitics of its own extraction
proc fail {text} {
    puts "Round report: FAIL ($text)"
    exit 1
}

foreach name {REPORT_LEFS REPORT_DEF REPORT_LIBS REPORT_SDC REPORT_SPEF REPORT_LABEL} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_DEF) $::env(REPORT_LIBS) $::env(REPORT_SDC) \
        $::env(REPORT_SPEF)] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)

# Parasitics and constraints in sign-off's order
# The parasitics come first, so that the port budgets' mean clock arrival counts the wires, and
# they are read again after the constraints. On-chip variation, recovery and removal checks and
# gated clock checks are set as sign-off sets them.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(REPORT_SPEF)

# Worst slack, total negative slack and failing endpoints of each side
proc side_figures {side} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 1e9] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [get_full_name [get_property $path endpoint]]
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        fail "no $side paths"
    }
    list $worst [format "WNS %.3f TNS %.3f failing %d (worst at %s)" $worst $total $failing $end]
}

set label $::env(REPORT_LABEL)
lassign [side_figures max] setup setup_line
lassign [side_figures min] hold hold_line
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violations [regexp -all {VIOLATED} $limits]
set lines {}
lappend lines "Round report $label: setup $setup_line"
lappend lines "Round report $label: hold $hold_line"
lappend lines "Round report $label: limit violations $violations"

# Targets
# The round is missed where setup or hold slack is under its target or a limit is broken.
set setup_target [expr {[info exists ::env(REPORT_SETUP_TARGET)] ? $::env(REPORT_SETUP_TARGET) : 0}]
set hold_target [expr {[info exists ::env(REPORT_HOLD_TARGET)] ? $::env(REPORT_HOLD_TARGET) : 0}]
if {$setup < $setup_target || $hold < $hold_target || $violations > 0} {
    lappend lines "Round report $label: MISSED (setup target $setup_target, hold target $hold_target, no limit violation)"
} else {
    lappend lines "Round report $label: MET"
}
puts [join $lines \n]
report_checks -path_delay max -fields {capacitance slew} -digits 3
report_checks -path_delay min -fields {capacitance slew} -digits 3

if {[info exists ::env(REPORT_OUT)] && $::env(REPORT_OUT) ne ""} {
    set channel [open $::env(REPORT_OUT) w]
    puts $channel [join $lines \n]
    if {$violations > 0} {
        puts $channel [string trim $limits]
    }
    close $channel
}
