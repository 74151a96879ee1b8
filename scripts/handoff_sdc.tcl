# Stand-alone constraints of one level and mode, with the clock references of the port budgets written out
set label "Hand-off SDC"

proc fail {text} {
    puts "$::label: FAIL ($text)"
    exit 1
}

foreach name {HANDOFF_SDC_IN HANDOFF_SDC HANDOFF_LAYOUT HANDOFF_CORNER} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set label "Hand-off SDC [file tail $::env(HANDOFF_SDC)]"
if {![file readable $::env(HANDOFF_SDC_IN)]} {
    fail "missing file $::env(HANDOFF_SDC_IN)"
}
source [file join [file dirname [info script]] handoff_load.tcl]
set level $::env(HANDOFF_LEVEL)

# Lines to replace
set channel [open $::env(HANDOFF_SDC_IN)]
set lines [split [read -nonewline $channel] \n]
close $channel
set references {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        if {[dict exists $references $name]} {
            fail "$name is set from at_mean_arrival twice"
        }
        dict set references $name $clock
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
        fail "no rule for the line '[string trim $line]'"
    }
}

# Constraints as the layout flow reads them
# Every write of a budget's variable is recorded while the file is read, so the words kept are
# exactly those that the port delays received.
proc record {name index operation} {
    upvar #0 $name value
    dict lappend ::measured [string trimleft $name :] $value
}
set measured {}
dict for {name clock} $references {
    trace add variable ::$name write record
}
set ::clock_tree_built 1
with_output_to_variable text {
    set ::failed [catch {read_sdc $::env(HANDOFF_SDC_IN)} ::message]
}
if {$::failed} {
    fail "read_sdc $::env(HANDOFF_SDC_IN): $::message"
}
foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "read_sdc $::env(HANDOFF_SDC_IN): $line"
    }
}

# Clock references
# A pin name may hold brackets, which get_pins would take as a pattern, so they are escaped and the
# name is looked up again.
set replacement {}
dict for {name clock} $references {
    if {![dict exists $measured $name] || [llength [dict get $measured $name]] != 1} {
        fail "$name was not set exactly once while the constraints were read"
    }
    set words [lindex [dict get $measured $name] 0]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
            || [lindex $words 2] ne "-reference_pin"} {
        fail "at_mean_arrival $clock gave '$words', not a clock and a reference pin"
    }
    set pin [lindex $words 3]
    set pattern [string map {[ \\[ ] \\]} [get_full_name $pin]]
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne [get_full_name $pin]} {
        fail "the reference pin [get_full_name $pin] is not found again by its name"
    }
    set mean [format %.3f [mean_clock_arrival $clock]]
    dict set replacement $name [list "# $clock mean arrival $mean ns" \
        "set $name \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"]
    puts "$label: $name = -clock $clock -reference_pin [get_full_name $pin] (mean arrival $mean ns)"
}

# Stand-alone file
set header [list "# Clock references measured on the $::env(HANDOFF_LAYOUT) $level layout at the $::env(HANDOFF_CORNER) corner." \
    "# Each reference pin is the register clock pin nearest its clock's mean arrival."]
set output {}
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
        lappend output {*}$header {*}[dict get $replacement $name]
        set header {}
        continue
    }
    lappend output $line
}
set text [join $output \n]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
        fail "the output still names $word"
    }
}
file mkdir [file dirname $::env(HANDOFF_SDC)]
set channel [open $::env(HANDOFF_SDC) w]
puts $channel $text
close $channel
puts "$label: written, [dict size $references] clock references"
