# A hand-off SDC read on its own, in a fresh session on the hand-off netlist and parasitics
set label "Hand-off SDC check"

proc fail {text} {
    puts "$::label: FAIL ($text)"
    exit 1
}

foreach name {HANDOFF_SDC HANDOFF_CHECK_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set sdc $::env(HANDOFF_SDC)
set label "Hand-off SDC check [file tail $sdc]"
if {![file readable $sdc] || [file size $sdc] == 0} {
    fail "missing or empty file $sdc"
}

# Nothing of the sign-off installation
set channel [open $sdc]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $line word]} {
        fail "line $number names $word"
    }
}
close $channel

source [file join [file dirname [info script]] handoff_load.tcl]

# Constraints
# Any warning means a constraint that matched nothing or was dropped.
set ::clock_tree_built 1
with_output_to_variable text {
    set ::failed [catch {read_sdc $::env(HANDOFF_SDC)} ::message]
}
file mkdir [file dirname $::env(HANDOFF_CHECK_OUT)]
set channel [open $::env(HANDOFF_CHECK_OUT).read_sdc.log w]
puts -nonewline $channel $text
close $channel
if {$::failed} {
    fail "read_sdc: $::message"
}
set faults [regexp -all -inline -line -nocase {^.*(warning|error).*$} $text]
if {[llength $faults]} {
    fail "read_sdc: [lindex $faults 0][expr {[llength $faults] > 2 ? " and [expr {[llength $faults] / 2 - 1}] more" : ""}]"
}

# Counts, from the constraints as the session holds them
set clocks [llength [all_clocks]]
if {!$clocks} {
    fail "no clock"
}
write_sdc $::env(HANDOFF_CHECK_OUT).written.sdc
set channel [open $::env(HANDOFF_CHECK_OUT).written.sdc]
set written [read $channel]
close $channel
set inputs {}
set outputs {}
foreach {line command port} [regexp -all -inline -line {^(set_input_delay|set_output_delay) .*\[get_ports \{([^\}]+)\}\]$} $written] {
    if {$command eq "set_input_delay"} {
        dict set inputs $port 1
    } else {
        dict set outputs $port 1
    }
}
set exceptions [regexp -all -line {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $written]
set cases [regexp -all -line {^set_case_analysis\M} $written]
puts "$label: PASS (clocks $clocks, input delays on [dict size $inputs] ports, output delays on\
    [dict size $outputs] ports, exceptions $exceptions, case settings $cases)"
