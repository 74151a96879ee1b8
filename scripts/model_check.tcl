# Port groups of one hand-off level, timed as one cell from its timing model or flat from its netlists
set label "Model check"

proc fail {text} {
    puts "$::label: FAIL ($text)"
    exit 1
}

foreach name {MODEL_LEVEL MODEL_SET MODEL_MODE MODEL_CORNER MODEL_WAY MODEL_LIBS MODEL_SDC MODEL_GROUPS MODEL_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set level $::env(MODEL_LEVEL)
set way $::env(MODEL_WAY)
set label "Model check $level $::env(MODEL_SET) $::env(MODEL_MODE) $::env(MODEL_CORNER) $way"
switch $way {
    macro {set inputs {MODEL_VIEW MODEL_FLAT MODEL_TOLERANCE}}
    flat {set inputs {MODEL_NETLISTS MODEL_SPEF}}
    default {fail "MODEL_WAY must be macro or flat, not $way"}
}
foreach name $inputs {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {$way eq "macro" && ![string is double -strict $::env(MODEL_TOLERANCE)]} {
    fail "MODEL_TOLERANCE is no number: $::env(MODEL_TOLERANCE)"
}
set files [list {*}$::env(MODEL_LIBS) $::env(MODEL_SDC)]
if {$way eq "macro"} {
    lappend files $::env(MODEL_VIEW) $::env(MODEL_FLAT)
} else {
    lappend files {*}$::env(MODEL_NETLISTS) $::env(MODEL_SPEF)
    if {[info exists ::env(MODEL_PARTITIONS)] && $::env(MODEL_PARTITIONS) ne ""} {
        lappend files $::env(MODEL_PART_SPEF)
    }
}
foreach path $files {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
set out $::env(MODEL_OUT)
file mkdir $out
foreach library $::env(MODEL_LIBS) {
    read_liberty $library
}

# Macro: the level's cell in a wrapper with every port under its own name
if {$way eq "macro"} {
    read_liberty $::env(MODEL_VIEW)
    set cell [get_lib_cells -quiet */$level]
    if {[llength $cell] != 1} {
        fail "no cell $level in $::env(MODEL_VIEW)"
    }
    set ports {}
    set indices {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set bit [get_name $pin]
        set index ""
        regexp {^(\w+)\[(\d+)\]$} $bit -> bit index
        dict set ports $bit direction [get_property $pin direction]
        if {$index ne ""} {
            dict lappend indices $bit $index
        }
    }
    set declarations {}
    set connections {}
    dict for {name port} $ports {
        set range ""
        if {[dict exists $indices $name]} {
            set bits [dict get $indices $name]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend declarations "    [dict get $port direction] $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper $out/${level}_model.v
    set channel [open $wrapper w]
    puts $channel "module ${level}_model ([join [dict keys $ports] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "\n    $level u_model (\n[join $connections ,\n]\n    );\nendmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_model
}

# Flat: the level's netlists with its parasitics, each partition's read once for each instance
# Every warning of the reader means a net whose wires were dropped or joined wrongly.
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
if {$way eq "flat"} {
    foreach netlist $::env(MODEL_NETLISTS) {
        read_verilog $netlist
    }
    link_design $level
    read_level_spef [list $::env(MODEL_SPEF)]
    foreach partition [lindex [array get ::env MODEL_PARTITIONS] 1] {
        if {[llength [get_cells -quiet $partition]] != 1} {
            fail "no partition $partition in the netlist of $level"
        }
        read_level_spef [list -path $partition $::env(MODEL_PART_SPEF)]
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
}

# Clock arrivals of the budgets
# The hand-off SDC counts each budget from a register clock pin that the macro lacks. The flat way
# measures that pin's early and late arrival at this corner, and both ways add them to the budgets
# on its clock as -reference_pin would: the late one where the port launches a setup path or
# captures a hold path, the early one otherwise. Neither way gets the common clock path credit that
# a reference pin earns in flat timing.
set arrivals {}
if {$way eq "macro"} {
    set channel [open $::env(MODEL_FLAT)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^reference (\S+) (\S+) (\S+) } $line -> clock early late]} {
            dict set arrivals $clock [list $early $late]
        }
    }
    close $channel
}

namespace eval sdc {}

# The constraints run in a frame of their own, so that their variables stay apart from this script's.
proc sdc::run {script} {
    eval $script
}

proc sdc::reference {clock pattern} {
    if {$::way eq "flat"} {
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] != 1} {
            fail "reference pin $pattern is not found"
        }
        with_output_to_variable text {
            report_arrival -digits 4 $pin
        }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            fail "no rising arrival of $clock at $pattern: [string trim $text]"
        }
        if {[dict exists $::arrivals $clock]} {
            fail "two reference pins for $clock"
        }
        dict set ::arrivals $clock [list $early $late]
        lappend ::references "reference $clock $early $late $pattern"
    }
    if {![dict exists $::arrivals $clock]} {
        fail "no arrival of $clock's reference pin in $::env(MODEL_FLAT)"
    }
    list -clock $clock
}

proc sdc::budget {command arguments} {
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {[dict exists $::arrivals $clock]} {
        lassign [dict get $::arrivals $clock] early late
        set side [expr {"-max" in $arguments ? "max" : ("-min" in $arguments ? "min" : "")}]
        if {$side eq ""} {
            fail "$command on $clock without -max or -min"
        }
        set delay [lindex $arguments end-1]
        switch $command,$side {
            set_input_delay,max {set delay [expr {$delay + $late}]}
            set_input_delay,min {set delay [expr {$delay + $early}]}
            set_output_delay,max {set delay [expr {$delay - $early}]}
            set_output_delay,min {set delay [expr {$delay - $late}]}
        }
        set arguments [list -source_latency_included -network_latency_included \
            {*}[lrange $arguments 0 end-2] $delay [lindex $arguments end]]
    }
    ::$command {*}$arguments
}

proc sdc::set_input_delay {args} {
    budget set_input_delay $args
}

proc sdc::set_output_delay {args} {
    budget set_output_delay $args
}

# The macro has no pin for a clock generated inside it, so the macro way makes that clock virtual,
# with the same waveform.
proc sdc::divided_clock {name source edges} {
    foreach clock [all_clocks] {
        if {[lsearch -exact [lmap pin [get_property $clock sources] {get_full_name $pin}] $source] >= 0} {
            set master $clock
        }
    }
    if {![info exists master]} {
        fail "no clock on $source for $name"
    }
    set period [get_property $master period]
    lassign $edges first fall next
    set cycle [expr {($next - $first) / 2.0 * $period}]
    create_clock -name $name -period $cycle -waveform [list 0 [expr {($fall - $first) / 2.0 * $period}]]
    set ::divided [list [get_name $master] [expr {round($cycle / $period)}] $name]
}

# Constraints of the mode
# Lines on objects inside the level cannot apply to the macro. Besides the references and the
# generated clock, they are left out of both ways (the reset pins' paths to their synchronizers).
set channel [open $::env(MODEL_SDC)]
set text [read $channel]
close $channel
set script {}
set command ""
set internal {}
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set command [string trim $command]
    set used [regexp -all -inline {\$(\w+)} $command]
    set inside [regexp {get_pins|get_cells|-of_objects} $command]
    foreach {-> name} $used {
        if {$name in $internal} {
            set inside 1
        }
    }
    if {[regexp {^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{(.+)\}\]\]$} $command -> name clock pattern]} {
        lappend script "set $name \[reference $clock [list $pattern]\]"
    } elseif {$inside && [regexp {^set (\w+) \[get_(?:pins|cells) } $command -> name]} {
        lappend internal $name
        if {$way eq "flat"} {
            lappend script $command
        }
    } elseif {$inside && [regexp {^create_generated_clock -name (\w+) -source \[get_ports (\w+)\] -edges \{([0-9 ]+)\}} \
            $command -> name source edges]} {
        if {$way eq "flat"} {
            lappend script $command
        } else {
            lappend script [list divided_clock $name $source $edges]
        }
    } elseif {$inside} {
        puts "Left out of both ways: [lindex [split $command \n] 0]"
    } else {
        lappend script $command
    }
    set command ""
}
if {[string trim $command] ne ""} {
    fail "incomplete command at the end of $::env(MODEL_SDC)"
}

set ::clock_tree_built 1
set references {}
with_output_to_variable text {
    set ::failed [catch {sdc::run [join $::script \n]} ::message]
}
if {$::failed} {
    fail "$::env(MODEL_SDC): $::message [string trim $text]"
}
# A virtual clock stays ideal, and the reader says so when the constraints propagate every clock.
foreach line [split $text \n] {
    if {[regexp {set_propagated_clock: the clock (\w+) has no pin} $line -> clock]
            && [info exists divided] && $clock eq [lindex $divided 2]} {
        continue
    }
    if {[regexp -nocase {warning|error} $line]} {
        fail "$::env(MODEL_SDC): $line"
    }
}

# Outputs on a divided clock
# The model times every register on the master clock, so outputs that change only at the divided
# clock's edges get its cycles back as a multicycle path from the master, as chip timing must give
# them too.
if {$way eq "macro" && [info exists ::env(MODEL_DIVIDED_OUTPUTS)] && $::env(MODEL_DIVIDED_OUTPUTS) ne ""} {
    if {![info exists divided]} {
        fail "MODEL_DIVIDED_OUTPUTS is set, but $::env(MODEL_SDC) generates no clock"
    }
    lassign $divided master ratio
    set slow_outputs [get_ports -filter "direction == output" $::env(MODEL_DIVIDED_OUTPUTS)]
    set_multicycle_path -setup -start $ratio -from [get_clocks $master] -to $slow_outputs
    set_multicycle_path -hold -start [expr {$ratio - 1}] -from [get_clocks $master] -to $slow_outputs
}

# Worst slack of each group, inputs and outputs apart
proc worst_end {ends} {
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set faults {}
set rows {}
set paths [open $out/$way.paths.txt w]
foreach {group patterns} $::env(MODEL_GROUPS) {
    set members [get_ports -quiet $patterns]
    if {![llength $members]} {
        fail "no port matches group $group ($patterns)"
    }
    foreach {direction side key} {input in from output out to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -$key $ports -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                lappend faults "$group $side has no $check path"
                dict set rows "$group $side $check" {- - -}
                continue
            }
            set worst [worst_end $ends]
            dict set rows "$group $side $check" [list [format %.3f [get_property $worst slack]] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            puts $paths "Worst $check path of $group $side\n"
            with_output_to_variable text {
                report_checks -$key $ports -path_delay $delay -group_path_count 1 -format full_clock_expanded \
                    -fields {slew cap} -digits 3
            }
            puts $paths $text
        }
    }
}
close $paths

set channel [open $out/$way.txt w]
foreach line $references {
    puts $channel $line
}
dict for {key row} $rows {
    puts $channel "slack $key $row"
}
close $channel

if {$way eq "flat"} {
    if {[llength $faults]} {
        puts "$label: FAIL ([join $faults {; }])"
        exit 1
    }
    puts "$label: PASS"
    exit 0
}

# Macro against flat
# A positive difference means the model promises more slack than the layout has.
set flat {}
set channel [open $::env(MODEL_FLAT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^slack (\S+) (\S+) (\S+) (\S+) } $line -> group side check slack]} {
        dict set flat "$group $side $check" $slack
    } elseif {![regexp {^reference |^$} $line]} {
        fail "unparsed line in $::env(MODEL_FLAT): $line"
    }
}
close $channel
foreach key [dict keys $flat] {
    if {![dict exists $rows $key]} {
        lappend faults "$key is timed flat only"
    }
}

set tolerance $::env(MODEL_TOLERANCE)
set table [open $out/compare.txt w]
set columns "%-11s %-6s %-5s %-4s %-6s %-3s %-5s %8s %8s %8s  %s"
dict for {key row} $rows {
    lassign $key group side check
    set macro [lindex $row 0]
    set other [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
    set verdict ok
    if {![dict exists $flat $key]} {
        lappend faults "$group $side $check is not in $::env(MODEL_FLAT)"
        set difference -
        set verdict missing
    } elseif {$macro eq "-" || $other eq "-"} {
        set difference -
        set verdict "no path"
    } else {
        set other [format %.3f $other]
        set difference [format %.3f [expr {$macro - $other}]]
        if {$difference > $tolerance} {
            lappend faults "$group $side $check: model optimistic by $difference ns"
            set verdict optimistic
        }
    }
    puts $table [format $columns $level $::env(MODEL_SET) $::env(MODEL_CORNER) $::env(MODEL_MODE) $group $side \
        $check $macro $other $difference $verdict]
}
close $table

set channel [open $out/compare.txt]
puts -nonewline [read $channel]
close $channel
if {[llength $faults]} {
    puts "$label: FAIL (tolerance $tolerance ns; [join $faults {; }])"
    exit 1
}
puts "$label: PASS (tolerance $tolerance ns)"
