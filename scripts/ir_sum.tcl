#!/usr/bin/env tclsh
# Static IR drop of the top and its partitions added up per rail, from each level's sign-off results
set faults {}

proc fail {text} {
    puts "IR drop: FAIL ($text)"
    exit 1
}

foreach name {IR_PART_DIR IR_TOP_DIR IR_PARTITIONS IR_POWER_RAILS IR_GROUND_RAILS IR_SUPPLY_VOLTS
        IR_LIMIT_PCT IR_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set supply $::env(IR_SUPPLY_VOLTS)
set limit $::env(IR_LIMIT_PCT)

# Worst drop of one rail of one level, and the drop at each listed instance's pins
# Each voltage file has a header and one node a line: instance, terminal, layer, x, y, volts.
proc read_drops {directory rail ground instances} {
    set path [file join $directory ir $rail.voltage.csv]
    if {![file readable $path]} {
        fail "missing report $path"
    }
    set channel [open $path]
    set header [gets $channel]
    if {[lindex [split $header ,] end] ne "Voltage" || [llength [split $header ,]] != 6} {
        fail "unexpected header in $path: $header"
    }
    set worst -1.0
    set where ""
    set pins {}
    set count 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        lassign $fields instance terminal layer x y volts
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            fail "unparsed line in $path: $line"
        }
        if {$ground} {
            set drop $volts
        } else {
            set drop [expr {$::supply - $volts}]
        }
        if {$drop < -1e-6 || $drop > 0.5 * $::supply} {
            fail "node voltage $volts V in $path does not fit a supply of $::supply V"
        }
        if {$drop > $worst} {
            set worst $drop
            set where "$instance $terminal ($x, $y)"
        }
        if {$instance in $instances} {
            if {![dict exists $pins $instance] || $drop > [dict get $pins $instance]} {
                dict set pins $instance $drop
            }
        }
        incr count
    }
    close $channel
    if {!$count} {
        fail "no nodes in $path"
    }
    list $worst $where $pins
}

proc percent {volts} {
    expr {100.0 * $volts / $::supply}
}

# Levels and rails
set report [open $::env(IR_REPORT) w]
set columns "%-6s %-12s %9s %7s  %s"
puts $report [format $columns rail level drop_mv drop_pct where]
set partitions $::env(IR_PARTITIONS)
foreach rail [concat $::env(IR_POWER_RAILS) $::env(IR_GROUND_RAILS)] {
    set ground [expr {$rail in $::env(IR_GROUND_RAILS)}]
    lassign [read_drops $::env(IR_PART_DIR) $rail $ground {}] part_worst part_where
    lassign [read_drops $::env(IR_TOP_DIR) $rail $ground $partitions] top_worst top_where pins
    puts $report [format $columns $rail mud_part [format %.2f [expr {1000 * $part_worst}]] \
        [format %.3f [percent $part_worst]] $part_where]
    puts $report [format $columns $rail reacher_mud [format %.2f [expr {1000 * $top_worst}]] \
        [format %.3f [percent $top_worst]] $top_where]

    # Total of the rail
    # A cell inside a partition sees the top's drop at that partition's supply pin plus the
    # partition's own drop, so the total is the larger of the top's worst drop and, for every
    # partition, its pin's drop in the top plus the partition's worst drop.
    set total $top_worst
    set total_where "top: $top_where"
    foreach partition $partitions {
        if {![dict exists $pins $partition]} {
            fail "no node of $partition's $rail pin in the top's results"
        }
        set pin [dict get $pins $partition]
        set sum [expr {$pin + $part_worst}]
        puts $report [format $columns $rail "$partition" [format %.2f [expr {1000 * $sum}]] \
            [format %.3f [percent $sum]] \
            "pin [format %.2f [expr {1000 * $pin}]] mV in the top, plus the partition's worst"]
        if {$sum > $total} {
            set total $sum
            set total_where "inside $partition"
        }
    }
    puts $report [format $columns $rail total [format %.2f [expr {1000 * $total}]] \
        [format %.3f [percent $total]] $total_where]
    if {[percent $total] > $limit} {
        lappend faults [format "%s drops %.3f%% in all, over %.1f%%" $rail [percent $total] $limit]
    }
}
close $report

set channel [open $::env(IR_REPORT)]
puts -nonewline [read $channel]
close $channel
if {[llength $faults]} {
    foreach text $faults {
        puts "  $text"
    }
    puts "IR drop: FAIL"
    exit 1
}
puts "IR drop: PASS"
