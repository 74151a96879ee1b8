# Path exceptions of one mode, with the startpoints and endpoints that each one covers
foreach name {EXCEPTION_LIBS EXCEPTION_NETLIST EXCEPTION_TOP EXCEPTION_SDC EXCEPTION_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "Exception report: FAIL ($name is not set)"
        exit 1
    }
}
set out $::env(EXCEPTION_OUT)
file mkdir $out

# Netlist
foreach library $::env(EXCEPTION_LIBS) {
    read_liberty $library
}
read_verilog $::env(EXCEPTION_NETLIST)
link_design $::env(EXCEPTION_TOP)

# Exceptions as the constraints set them
# Each command is recorded with the line that the reader is at. The call goes on by tailcall,
# because the timer reads the calling frames to name the line in its own messages.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args $::sta::include_line]
        tailcall ::original_COMMAND {*}$args
    }]
}
set ::clock_tree_built 1
read_sdc $::env(EXCEPTION_SDC)

set channel [open $::env(EXCEPTION_SDC)]
set lines [split [read $channel] \n]
close $channel

# Written reason: the nearest comment block above, within the paragraph
proc reason {number} {
    set words {}
    for {set above [expr {$number - 2}]} {$above >= 0} {incr above -1} {
        set text [string trim [lindex $::lines $above]]
        if {$text eq ""} {
            break
        }
        if {[string match "#*" $text]} {
            set words [linsert $words 0 [string trim [string range $text 1 end]]]
        } elseif {[llength $words]} {
            break
        }
    }
    join $words " "
}

# Endpoints and their startpoints
proc covered {keys side} {
    set found {}
    foreach path [find_timing_paths {*}$keys -path_delay $side -group_path_count 10000000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        dict lappend found [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]
    }
    dict map {end starts} $found {lsort -unique $starts}
}

# Covered paths
# A false path hides its own paths, so it is lifted while they are found and then set again.
set report [open $out/exceptions.txt w]
set union {}
set index 0
foreach exception $exceptions {
    lassign $exception command arguments line
    incr index

    # The reader is at the end of a block that holds the command, so look back for it
    while {$line > 1 && [string first $command [lindex $lines $line-1]] < 0} {
        incr line -1
    }
    set keys {}
    foreach key {-from -through -to} {
        set at [lsearch -exact $arguments $key]
        if {$at >= 0} {
            lappend keys $key [lindex $arguments $at+1]
        }
    }
    set side min_max
    set flags {}
    if {"-setup" in $arguments || $command eq "set_max_delay"} {
        set side max
    }
    if {"-hold" in $arguments || $command eq "set_min_delay"} {
        set side min
    }
    foreach flag {-setup -hold} {
        if {$flag in $arguments} {
            lappend flags $flag
        }
    }
    if {$command eq "set_false_path"} {
        unset_path_exceptions {*}$flags {*}$keys
        set ends [covered $keys $side]
        ::original_set_false_path {*}$arguments
    } else {
        set ends [covered $keys $side]
    }
    set starts [lsort -unique [concat {*}[dict values $ends]]]

    # Clocked paths from other startpoints, still timed at each covered endpoint
    set timed {}
    foreach end [dict keys $ends] {
        set object [get_pins -quiet $end]
        if {![llength $object]} {
            set object [get_ports $end]
        }
        foreach path [find_timing_paths -to $object -path_delay $side -group_path_count 100 \
                -endpoint_path_count 100 -unique_paths_to_endpoint] {
            set start [get_full_name [get_property $path startpoint]]
            if {$start ni $starts && [llength [get_property $path endpoint_clock]]} {
                dict lappend timed $end $start
            }
        }
    }

    puts $report "$index. line $line: [string trim [lindex $lines $line-1]]"
    puts $report "   reason: [reason $line]"
    puts $report "   [llength $starts] startpoints, [dict size $ends] endpoints ($side),\
        [dict size $timed] of them also timed from other startpoints"
    set listing [open $out/exception_$index.txt w]
    dict for {end from} $ends {
        set also [expr {[dict exists $timed $end] ? " (also [llength [lsort -unique [dict get $timed $end]]] timed)" : ""}]
        puts $listing "$end <- [lrange $from 0 3][expr {[llength $from] > 4 ? " +[expr {[llength $from] - 4}]" : ""}]$also"
        dict set union $end 1
    }
    close $listing
}
puts $report "[llength $exceptions] exceptions, [dict size $union] endpoints in all"
close $report

set channel [open $out/exceptions.txt]
puts -nonewline [read $channel]
close $channel
