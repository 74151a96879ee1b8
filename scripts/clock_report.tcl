# Clock insertion delay and skew of both levels at one corner, timed flat in functional mode
set label "Clock report [lindex [array get ::env FLAT_CORNER] 1]"

proc fail {text} {
    puts "$::label: FAIL ($text)"
    exit 1
}

if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) eq ""} {
    fail "FLAT_CORNER is not set"
}
source [file join [file dirname [info script]] flat_load.tcl]
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_OUT)/clocks.txt w]
puts $report "corner $corner"

# Latency at a clock pin
# It is the midpoint of the early and late arrival, as for the port budgets. A pin without clocks of
# its own takes the one clock that reaches it.
proc latency {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_arrival -digits 4 $name
    }
    set arrivals {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set arrivals $clock [expr {($early + $late) / 2.0}]
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
        set clock [get_name [lindex $clocks 0]]
    } elseif {[dict size $arrivals] == 1} {
        set clock [lindex [dict keys $arrivals] 0]
    } else {
        fail "no single clock at $name"
    }
    if {![dict exists $arrivals $clock]} {
        fail "no rising arrival of $clock at $name: [string trim $text]"
    }
    list $clock [dict get $arrivals $clock]
}

# Registers of the tree: macros and the cells that drive a clock (the register clock gate) are no
# sinks and are left out.
proc is_sink {cell} {
    if {![get_property [get_property $cell liberty_cell] is_sequential] || [get_property $cell is_macro]} {
        return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 0
        }
    }
    return 1
}

# Clock pins of the registers that hold the given path ends
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {![llength $cell] || ![is_sink $cell]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell] {
            if {[get_property $clock_pin is_register_clock]} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $found
}

set columns "%-28s %-8s %6s %8s %8s %8s %8s"
puts $report [format $columns group clock count min_ns mean_ns max_ns skew_ns]

# One line a clock for a group of pins; offset is taken off every latency
proc summarize {group pins {offset 0.0}} {
    if {![llength $pins]} {
        fail "no registers in the group $group"
    }
    set latencies {}
    foreach pin $pins {
        lassign [latency $pin] clock value
        dict lappend latencies $clock [expr {$value - $offset}]
    }
    dict for {clock values} $latencies {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $::report [format $::columns $group $clock [llength $values] [format %.3f $low] \
            [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
        set ::mean($group,$clock) $mean
    }
}

# Top level
set partitions $::env(FLAT_PARTITIONS)
set partition_pattern "^([join $partitions |])/"
set sinks [register_clock_pins [all_registers -clock_pins]]
set top_registers {}
foreach pin $sinks {
    if {![regexp $partition_pattern [get_full_name $pin]]} {
        lappend top_registers $pin
    }
}
summarize "top registers" $top_registers

set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set ends {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $end endpoint]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $end startpoint]
}
summarize "top port registers" [register_clock_pins $ends]

# A partition's clock pin is timed at the loads of its clock net inside, leaving out the antenna
# diode, because the timer names no single pin behind a hierarchical one.
proc clock_loads {partition} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -of_objects $cell -filter "direction == output"]]} {
            lappend loads $pin
        }
    }
    return $loads
}
foreach partition $partitions {
    summarize "$partition clock pin" [clock_loads $partition]
}

# The top's port budgets count from the mean over every register of the flat design here, while the
# top's own sign-off counts them from its own registers.
puts $report [format "%-28s %-8s %6s %8s %8.3f" "flat budget reference" clk - - [mean_clock_arrival clk]]

# Partition level
# Insertion inside a partition counts from its clock pin. Its port registers are those inside it on
# a path through its pins, and the top-side registers those at the other end.
foreach partition $partitions {
    set pin_latency $mean($partition\ clock\ pin,clk)
    set inside {}
    foreach pin $sinks {
        if {[string match $partition/* [get_full_name $pin]]} {
            lappend inside $pin
        }
    }
    summarize "$partition insertion" $inside $pin_latency

    set boundary {}
    set neighbours {}
    set inputs [get_pins -of_objects [get_cells $partition] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $partition/clk]]
    foreach end [find_timing_paths -through $inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend boundary [get_property $end endpoint]
        lappend neighbours [get_property $end startpoint]
    }
    foreach pin [get_pins -of_objects [get_cells $partition] -filter "direction == output"] {
        foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
            lappend boundary [get_property $end startpoint]
            lappend neighbours [get_property $end endpoint]
        }
    }
    set inner {}
    foreach pin [register_clock_pins $boundary] {
        if {[string match $partition/* [get_full_name $pin]]} {
            lappend inner $pin
        }
    }
    set boundary $inner
    set outer {}
    foreach pin [register_clock_pins $neighbours] {
        if {![string match $partition/* [get_full_name $pin]]} {
            lappend outer $pin
        }
    }
    set neighbours $outer
    summarize "$partition port insertion" $boundary $pin_latency
    summarize "$partition port registers" $boundary
    summarize "$partition top-side registers" $neighbours
    summarize "$partition across boundary" [concat $boundary $neighbours]
}
close $report

set channel [open $::env(FLAT_OUT)/clocks.txt]
puts -nonewline [read $channel]
close $channel
puts "$label: done"
