# Clock tree of one routed level at the slow corner: transitions, cells, clock gates and data transitions
set label "Clock tree [lindex [array get ::env TREE_LEVEL] 1]"

proc fail {text} {
    if {[info exists ::report]} {
        puts $::report "$::label: FAIL ($text)"
        close $::report
    }
    puts "$::label: FAIL ($text)"
    exit 1
}

foreach name {TREE_LEVEL TREE_DB TREE_CELLS TREE_LIBS TREE_SPEF TREE_SDC TREE_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(TREE_DB) $::env(TREE_CELLS) {*}$::env(TREE_LIBS) $::env(TREE_SPEF) $::env(TREE_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
set level $::env(TREE_LEVEL)
file mkdir [file dirname $::env(TREE_OUT)]
set report [open $::env(TREE_OUT) w]

proc line {text} {
    puts $::report "$::label: $text"
}

proc ns {value} {
    format %.3f $value
}

# Data limit of the cell library
set channel [open $::env(TREE_CELLS)]
set liberty [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ns"} $liberty]} {
    fail "no time unit of 1 ns in $::env(TREE_CELLS)"
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $liberty -> data_limit]} {
    fail "no default_max_transition in $::env(TREE_CELLS)"
}

# The delay tables' last step of input transition is their widest, so delays of a transition past
# the step's start are interpolated over the coarsest span.
if {![regexp {lu_table_template\s*\(\s*TIMING_DELAY\w*\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]+)"} $liberty -> steps]} {
    fail "no delay table template in $::env(TREE_CELLS)"
}
set steps [lmap step [split $steps ,] {string trim $step}]
if {[llength $steps] < 2 || ![string is double -strict [lindex $steps end-1]]} {
    fail "unparsed delay table steps in $::env(TREE_CELLS): $steps"
}
set last_step [lindex $steps end-1]
unset liberty

# Level and parasitics
foreach library [list $::env(TREE_CELLS) {*}$::env(TREE_LIBS)] {
    read_liberty $library
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$::env(TREE_DB) holds [$block getName], not $level"
}
set microns [$block getDbUnitsPerMicron]

# The database holds every antenna diode that the parasitics name, so the reader must stay silent.
# with_output_to_variable runs its body in a frame of its own, so the outcome is kept in globals.
with_output_to_variable text {
    set ::failed [catch {read_spef $::env(TREE_SPEF)} ::message]
}
if {$failed} {
    fail "read_spef $::env(TREE_SPEF): $message"
}
foreach text_line [split $text \n] {
    if {[regexp -nocase {warning|error} $text_line]} {
        fail "read_spef: $text_line"
    }
}

# Constraints of the functional mode, with the routed tree propagated
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TREE_SDC)} message]} {
    fail "read_sdc $::env(TREE_SDC): $message"
}
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    fail "no clock clk in $::env(TREE_SDC)"
}
if {![get_property $clock is_propagated]} {
    fail "clock clk is not propagated by $::env(TREE_SDC)"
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
line "slow corner, database $::env(TREE_DB)"
line "parasitics $::env(TREE_SPEF), constraints $::env(TREE_SDC)"

# Net figures: load (fF), wire length (um) and fanout
proc net_figures {net} {
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    set length 0.0
    set db_net [$::block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
        set length [expr {double([[$db_net getWire] getLength]) / $::microns}]
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    format "%.0f fF, %.0f um, fanout %d" $load $length $fanout
}

proc net_driver {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    lindex $driver 0
}

proc master {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

# Clock tree from the clock port
# Buffers, inverters and clock gates make up the tree. Registers, SRAMs and partitions are its
# sinks, and antenna diodes hang on it without a clock pin. Gates can nest, so each cell and sink
# carries the list of gates in front of it, and a gate's sinks are all those behind it. Any other load stops the run, because
# the tree would then be cut short.
set tree_nets {}
set tree_cells {}
set drivers {}
set loads {}
set sinks {}
set gates {}
set diodes 0
set pending [list [list [get_nets -of_objects [get_ports clk]] 0 {}]]
set visited {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth gate
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    lappend tree_nets $net

    set driver [net_driver $net]
    if {$driver eq ""} {
        fail "clock net $name has no driver"
    }
    lappend drivers $driver

    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set library_cell [get_property $cell liberty_cell]
        if {$library_cell eq ""} {
            fail "[get_full_name $pin] on clock net $name has no Liberty cell"
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[get_property $library_cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set kind cell
        } elseif {[get_property $library_cell is_memory]} {
            set kind "SRAM clock pins"
        } elseif {[get_property $library_cell is_macro]} {
            set kind "partition clock pins"
        } elseif {[get_property $library_cell is_sequential]} {
            set kind registers
        } elseif {![llength $outputs]} {
            incr diodes
            continue
        } else {
            fail "[get_full_name $pin] ([get_property $cell ref_name]) is on clock net $name but is no tree cell or sink"
        }
        lappend loads $pin

        if {$kind eq "cell" || $kind eq "gate"} {
            if {[llength $outputs] != 1} {
                fail "[get_full_name $cell] on the clock tree has [llength $outputs] outputs"
            }
            set next_gate $gate
            if {$kind eq "gate"} {
                set next_gate [concat $gate [list [get_full_name $cell]]]
                dict set gates [get_full_name $cell] [list [expr {$depth + 1}] $driver $pin $outputs]
            }
            lappend tree_cells [list $cell $kind [expr {$depth + 1}] $gate]
            lappend pending [list [get_nets -of_objects $outputs] [expr {$depth + 1}] $next_gate]
            continue
        }
        if {$kind eq "registers" && ![get_property $pin is_register_clock]} {
            fail "clock net $name reaches [get_full_name $pin], which is no register clock pin"
        }
        lappend sinks [list $pin $kind $depth $gate]
    }
}
if {![llength $sinks]} {
    fail "no sinks behind the clock port"
}

# Transition at the sinks
set groups {}
foreach sink $sinks {
    lassign $sink pin kind
    dict lappend groups $kind $pin
    dict lappend groups "every sink" $pin
}

proc transitions {group pins} {
    set worst ""
    set total 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set total [expr {$total + $slew}]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew $pin]
        }
    }
    lassign $worst slew pin
    line [format "transition at %s: %d pins, worst %s ns at %s, mean %s ns" $group [llength $pins] \
        [ns $slew] [get_full_name $pin] [ns [expr {$total / [llength $pins]}]]]
    return $worst
}
foreach group {registers "SRAM clock pins" "partition clock pins" "every sink"} {
    if {[dict exists $groups $group]} {
        transitions $group [dict get $groups $group]
    }
}

# Transition on the tree's nets
# The port's own comes from the driving cell of the constraints, which a partition's parent replaces
# with its tree.
set port_net [get_nets -of_objects [get_ports clk]]
line [format "transition at the clock port: %s ns, its net %s" [ns [get_property [get_ports clk] slew_max]] \
    [net_figures $port_net]]
transitions "tree drivers" $drivers
set worst_load [transitions "tree loads" $loads]
set load_net [get_nets -of_objects [lindex $worst_load 1]]
set load_driver [net_driver $load_net]
line [format "worst tree load is on %s (%s), driven by %s (%s)" [get_full_name $load_net] \
    [net_figures $load_net] [get_full_name $load_driver] [master $load_driver]]

# Tree cells by master and by level
set masters {}
set levels {}
foreach entry $tree_cells {
    lassign $entry cell kind depth
    dict incr masters [get_property $cell ref_name]
    dict incr levels $depth
}
set buffers 0
set inverters 0
foreach cell_master [dict keys $masters] {
    set library_cell [lindex [get_lib_cells */$cell_master] 0]
    if {[get_property $library_cell is_buffer]} {
        incr buffers [dict get $masters $cell_master]
    } elseif {[get_property $library_cell is_inverter]} {
        incr inverters [dict get $masters $cell_master]
    }
}
set listing {}
foreach cell_master [lsort [dict keys $masters]] {
    lappend listing "$cell_master [dict get $masters $cell_master]"
}
line "[llength $tree_nets] nets, $buffers buffers, $inverters inverters, [dict size $gates] clock gates, $diodes antenna diodes"
line "cells by master: [join $listing {, }]"
set listing {}
foreach depth [lsort -integer [dict keys $levels]] {
    lappend listing "$depth: [dict get $levels $depth]"
}
line "cells by level: [join $listing {, }]"
set depths {}
foreach sink $sinks {
    lassign $sink pin kind depth
    dict lappend depths $kind $depth
}
set listing {}
dict for {kind values} $depths {
    lappend listing "$kind [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values]"
}
line "cells in front of the sinks: [join $listing {, }]"

# Insertion delay at a sink
# It is the midpoint of the early and late arrival of the sink's own clock, as in the clock report.
proc insertion {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_arrival -digits 4 $name
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[llength $clocks] clocks at $name"
    }
    set clock_name [get_name [lindex $clocks 0]]
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no rising arrival of $clock_name at $name: [string trim $text]"
    }
    expr {($early + $late) / 2.0}
}

proc insertion_line {group pins} {
    set values [lmap pin $pins {insertion $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "insertion of %s: %d pins, %s to %s ns, mean %s ns" $group [llength $pins] \
        [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]] [ns $mean]]
    return $mean
}

# Clock gates
set ungated {}
foreach sink $sinks {
    lassign $sink pin kind depth gate
    if {$kind eq "registers" && $gate eq ""} {
        lappend ungated $pin
    }
}
set ungated_mean [insertion_line "ungated registers" $ungated]
if {![dict size $gates]} {
    line "clock gates: none"
}
dict for {gate figures} $gates {
    lassign $figures depth driver clock_pin gated_pin
    set behind {}
    foreach sink $sinks {
        if {$gate in [lindex $sink 3]} {
            lappend behind [lindex $sink 0]
        }
    }
    set cells_behind 0
    foreach entry $tree_cells {
        if {$gate in [lindex $entry 3]} {
            incr cells_behind
        }
    }
    line [format "clock gate %s (%s) at level %d, driven by %s (%s), %d sinks behind it through %d cells" \
        $gate [get_property [get_cells $gate] ref_name] $depth [get_full_name $driver] [master $driver] \
        [llength $behind] $cells_behind]
    line [format "clock gate %s: transition %s ns at %s, %s ns at %s" $gate \
        [ns [get_property $clock_pin slew_max]] [get_name $clock_pin] \
        [ns [get_property $gated_pin slew_max]] [get_name $gated_pin]]
    if {![llength $behind]} {
        fail "no sinks behind clock gate $gate"
    }
    set gated_mean [insertion_line "sinks behind $gate" $behind]
    line [format "clock gate %s: its sinks are %+.3f ns from the ungated registers' mean" $gate \
        [expr {$gated_mean - $ungated_mean}]]
}

# Data transitions
# Transition is a matter of the wires, not of the mode, so the test pins are freed here. The scan
# enable and test-mode nets are timed then too, which the functional mode holds constant.
foreach port {test_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
    }
}
set tree_names {}
foreach net $tree_nets {
    dict set tree_names [get_full_name $net] 1
}
set data {}
set coarse 0
foreach net [get_nets *] {
    if {[dict exists $tree_names [get_full_name $net]]} {
        continue
    }
    set worst 0.0
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $last_step} {
        incr coarse
    }
    lappend data [list $worst $net]
}
if {![llength $data]} {
    fail "no data nets"
}
line "data limit [ns $data_limit] ns, default_max_transition of [file tail $::env(TREE_CELLS)]"
set rank 0
foreach entry [lrange [lsort -real -decreasing -index 0 $data] 0 4] {
    lassign $entry slew net
    set driver [net_driver $net]
    line [format "data transition %d: %s ns (%.0f%% of the limit) on %s, driven by %s (%s), %s" [incr rank] \
        [ns $slew] [expr {100.0 * $slew / $data_limit}] [get_full_name $net] [get_full_name $driver] \
        [master $driver] [net_figures $net]]
}
line "[llength $data] data nets, $coarse of them past the delay tables' last step at [ns $last_step] ns"

# Data nets past the last step
# Their delays are interpolated over the tables' widest span, and the layout flow holds every net
# to the last step, so each one is listed and fails the report.
set past {}
set past_masters {}
foreach entry [lsort -real -decreasing -index 0 $data] {
    lassign $entry slew net
    if {$slew <= $last_step} {
        break
    }
    set driver [net_driver $net]
    lappend past [list $slew $net]
    dict incr past_masters [master $driver]
    line [format "past the last step: %s ns on %s, driven by %s (%s), %s" [ns $slew] [get_full_name $net] \
        [get_full_name $driver] [master $driver] [net_figures $net]]
}
if {[llength $past]} {
    set listing {}
    foreach master [lsort [dict keys $past_masters]] {
        lappend listing "$master [dict get $past_masters $master]"
    }
    line "drivers of the nets past the last step: [join $listing {, }]"
}

# Worst slack against each pin's own limit
# SRAM pins carry a tighter limit of their own, so the cell library's figure alone may not be the
# one that binds.
with_output_to_variable text {
    report_check_types -max_slew -digits 3
}
if {![regexp {Pin\s+Limit\s+Slew\s+Slack\s+-+\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} \
        $text -> pin limit slew slack verdict]} {
    fail "unparsed slew check: [string trim $text]"
}
line "tightest pin against its own limit: $pin, [ns $slew] ns of [ns $limit] ns, slack [ns $slack] ns ($verdict)"
close $report

set channel [open $::env(TREE_OUT)]
puts -nonewline [read $channel]
close $channel
if {[llength $past]} {
    lassign [lindex $past 0] slew net
    set report [open $::env(TREE_OUT) a]
    fail "[llength $past] data nets above [ns $last_step] ns, the worst [ns $slew] ns on [get_full_name $net]"
}
puts "$label: done"
