# Flat timing of the top with its partitions, one mode at one corner
# Passes when setup and hold slack are at least FLAT_SLACK_LIMIT everywhere and every unconstrained
# endpoint is listed for the mode.
set faults {}
set label "Flat timing [lindex [array get ::env FLAT_MODE] 1] [lindex [array get ::env FLAT_CORNER] 1]"

proc fail {text} {
    puts "$::label: FAIL ($text)"
    exit 1
}

proc fault {text} {
    lappend ::faults $text
}

proc worst_end {ends} {
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_EXCUSED FLAT_SLACK_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(FLAT_EXCUSED)]} {
    fail "missing file $::env(FLAT_EXCUSED)"
}
source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set limit $::env(FLAT_SLACK_LIMIT)
set paths [open $::env(FLAT_OUT)/paths.txt w]

# Listed unconstrained endpoints
# A line holds the mode, the endpoint's full name and the reason.
set excused {}
set channel [open $::env(FLAT_EXCUSED)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> line_mode endpoint reason]} {
        fail "$::env(FLAT_EXCUSED):$number has no mode, endpoint and reason"
    }
    if {$line_mode eq $mode} {
        dict set excused $endpoint $reason
    }
}
close $channel

# Unconstrained endpoints
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set found {}
set lines [split [string trim $text] \n]
if {[llength $lines] && [lindex $lines 0] ne ""} {
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $lines 0] -> count]} {
        fail "unparsed check_setup line: [lindex $lines 0]"
    }
    foreach line [lrange $lines 1 end] {
        lappend found [string trim $line]
    }
    if {[llength $found] != $count} {
        fail "check_setup counts $count unconstrained endpoints and lists [llength $found]"
    }
}
foreach endpoint $found {
    if {![dict exists $excused $endpoint]} {
        fault "unconstrained endpoint $endpoint is not listed"
    }
}
dict for {endpoint reason} $excused {
    if {$endpoint ni $found} {
        fault "listed endpoint $endpoint is constrained or gone; remove its line"
    }
}
with_output_to_variable text {
    check_setup -verbose
}
puts $paths "Constraint check\n\n$text\n"

# Slack
set summary [open $::env(FLAT_OUT)/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no $check path is timed"
    }
    set ends [find_timing_paths -path_delay $delay -group_path_count 1]
    set endpoint [get_full_name [get_property [worst_end $ends] endpoint]]
    puts $summary [format "%s_wns_ns %.3f" $check $worst]
    puts $summary [format "%s_tns_ns %.3f" $check $total]
    puts $summary "${check}_worst_endpoint $endpoint"
    if {$worst < $limit} {
        fault [format "%s slack %.3f ns below %.3f ns (total %.3f ns)" $check $worst $limit $total]
    }
    puts $paths "Worst $check path of each group, worst first\n"
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
    }
    puts $paths $text
}
puts $summary "unconstrained_endpoints [llength $found]"

# Boundary paths
# In is every path through a partition's inputs, out every path through its outputs. The clock
# pin is left out, because the clock report covers it.
set columns "%-8s %-4s %-6s %8s  %s -> %s"
puts $summary [format $columns partition way check slack_ns startpoint endpoint]
foreach partition $::env(FLAT_PARTITIONS) {
    foreach {way direction} {in input out output} {
        set pins [get_pins -of_objects [get_cells $partition] -filter "direction == $direction"]
        set pins [lsearch -all -inline -not -exact $pins [get_pins $partition/clk]]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                puts $summary [format $columns $partition $way $check - - -]
                continue
            }
            set worst [worst_end $ends]
            set slack [get_property $worst slack]
            set from [get_full_name [get_property $worst startpoint]]
            set to [get_full_name [get_property $worst endpoint]]
            puts $summary [format $columns $partition $way $check [format %.3f $slack] $from $to]
            puts $paths "Worst $check path $way of $partition\n"
            with_output_to_variable text {
                report_checks -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack \
                    -format full_clock_expanded -digits 3
            }
            puts $paths $text
        }
    }
}
close $summary
close $paths

# Verdict
set channel [open $::env(FLAT_OUT)/summary.txt]
puts -nonewline [read $channel]
close $channel
if {[llength $faults]} {
    foreach text $faults {
        puts "  $text"
    }
    puts "$label: FAIL"
    exit 1
}
puts "$label: PASS"
