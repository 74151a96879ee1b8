# Repair round on a routed database
proc fail {text} {
    puts "ECO round: FAIL ($text)"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc worst_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_line {} {
    set words {}
    foreach corner $::corners {
        lappend words "$corner setup [format %.3f [worst_slack $corner max]]"
        lappend words "$corner hold [format %.3f [worst_slack $corner min]]"
    }
    join $words ", "
}

# Master and location of every instance
proc instance_entry {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc instance_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [instance_entry $inst]
    }
    return $state
}

# Pins of every net, with their cells' masters and locations
proc net_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

proc count_masters {block masters} {
    set counts [dict create]
    foreach master $masters {
        dict set counts $master 0
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $masters} {
            dict incr counts $master
        }
    }
    return $counts
}

# Database, DEF and netlist of the round
proc write_outputs {} {
    set output_db [setting ECO_DB_OUT]
    file mkdir [file dirname $output_db]
    write_db $output_db
    if {[info exists ::env(ECO_DEF_OUT)] && $::env(ECO_DEF_OUT) ne ""} {
        write_def $::env(ECO_DEF_OUT)
    }
    if {[info exists ::env(ECO_NETLIST_OUT)] && $::env(ECO_NETLIST_OUT) ne ""} {
        set spacers {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] eq "CORE_SPACER"} {
                    lappend spacers [$master getName]
                }
            }
        }
        write_verilog -remove_cells $spacers $::env(ECO_NETLIST_OUT)
    }
}

set corners {slow fast}
set threads [setting ECO_THREADS 4]
set_thread_count $threads

# Libraries
define_corners {*}$corners
foreach corner $corners {
    foreach lib [setting ECO_LIBS_$corner] {
        read_liberty -corner $corner $lib
    }
}

# Routed database
set input [setting ECO_DB_IN]
if {![file readable $input]} {
    fail "no database $input"
}
read_db $input
set block [ord::get_db_block]

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
foreach corner $corners {
    read_spef -corner $corner [setting ECO_SPEF_$corner]
}

# Wire values for new nets
if {[info exists ::env(ECO_SETRC)] && $::env(ECO_SETRC) ne ""} {
    source $::env(ECO_SETRC)
}

set start_timing [timing_line]
puts "ECO round: before, $start_timing"

# Hold rounds of the test modes
# A round on a test mode's constraints mends hold alone, and it passes a layout through unchanged
# where hold already meets the margin at both corners.
set hold_only [setting ECO_HOLD_ONLY 0]
set hold_margin [setting ECO_HOLD_MARGIN]
if {$hold_only} {
    set worst_hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack $corner min}]]
    if {$worst_hold >= $hold_margin} {
        write_outputs
        set lines [list "ECO round: $input -> [setting ECO_DB_OUT], passed through" \
            "ECO round: hold [format %.3f $worst_hold] ns meets the margin of $hold_margin ns, changed 0 cells" \
            "ECO round: timing, $start_timing"]
        puts [join $lines \n]
        if {[info exists ::env(ECO_SUMMARY)] && $::env(ECO_SUMMARY) ne ""} {
            set channel [open $::env(ECO_SUMMARY) w]
            puts $channel [join $lines \n]
            close $channel
        }
        exit 0
    }
}
set start_nets [net_state $block]
set start_time [clock seconds]

# Incremental routing
source [setting ECO_ROUTE_SETUP]
remove_fillers
set start_instances [instance_state $block]
global_route -start_incremental

# Banned cells
# Buffers and inverters of drive 1 become drive 2. A delay cell becomes a chain of buffers with
# about its delay at the fast corner, where hold is closed, so the chain keeps the hold margin
# that the delay cell gave. Hold repair then mends what the chain misses.
set banned [expr {[info exists ::env(ECO_BANNED)] ? [string trim $::env(ECO_BANNED)] : ""}]
set dont_use [concat [expr {[info exists ::env(ECO_DONT_USE)] ? $::env(ECO_DONT_USE) : ""}] $banned]
if {[llength $dont_use]} {
    set_dont_use $dont_use
}
set banned_before [count_masters $block $banned]

# Banned cells that the libraries no longer hold are untimed until the swap, so the timing before
# it reads high by their paths.
set untimed 0
dict for {master count} $banned_before {
    if {[get_lib_cells -quiet */$master] eq ""} {
        incr untimed $count
    }
}
if {$untimed} {
    set start_timing "$start_timing ($untimed banned cells untimed)"
}
set chained 0
if {[llength $banned]} {
    set replacements [setting ECO_REPLACEMENTS]
    foreach master $banned {
        if {![dict exists $replacements $master]} {
            fail "no replacement for $master in ECO_REPLACEMENTS"
        }
        lassign [dict get $replacements $master] replacement length
        if {$replacement in $dont_use} {
            fail "replacement $replacement of $master is barred"
        }
        if {[[ord::get_db] findMaster $replacement] eq "NULL" || [get_lib_cells -quiet */$replacement] eq ""} {
            fail "no cell $replacement"
        }
    }
    puts "ECO round: banned cells before the swap: $banned_before"

    # The top's port buffers are fixed at their pins and kept from repair. A banned one is still
    # swapped in place, and it may move by a site or two when the legalizer makes room for its
    # wider twin, after which it is fixed again.
    set unfixed {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $banned} {
            continue
        }
        lassign [dict get $replacements $master] replacement length
        set name [$inst getName]
        set kept [$inst isDoNotTouch]
        if {$kept} {
            unset_dont_touch [get_cells $name]
        }
        if {[$inst getPlacementStatus] in {FIRM FIXED}} {
            $inst setPlacementStatus PLACED
            lappend unfixed $inst
        }
        replace_cell $name $replacement
        if {$kept} {
            set_dont_touch [get_cells $name]
        }
        set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        for {set link 1} {$link < $length} {incr link} {
            insert_buffer -buffer_cell $replacement -net [get_nets -of_objects $output] \
                -buffer_name eco_chain -net_name eco_chain_net
            incr chained
        }
    }
    puts "ECO round: banned cells after the swap: [count_masters $block $banned], chain buffers $chained"
}
puts "ECO round: after the swap, [timing_line]"

# Repair
set cap_margin [setting ECO_CAP_MARGIN 0]
set slew_margin [setting ECO_SLEW_MARGIN 0]
if {!$hold_only} {
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
set repaired_timing [timing_line]
puts "ECO round: after repair, $repaired_timing"

# Placement of new and resized cells
# Every other cell is locked where it stands, so the legalizer can't push it off its routes.
set locked {}
dict for {name before} $start_instances {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
            && [instance_entry $inst] eq $before} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[info exists unfixed]} {
    foreach inst $unfixed {
        $inst setPlacementStatus FIRM
    }
}
check_placement

# Wires of changed nets
set end_nets [net_state $block]
set rerouted 0
dict for {name pins} $end_nets {
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO round: nets with changed pins: $rerouted"
global_route -end_incremental

# Detailed routing
# A routed block can stop the router on a pin that has no access point (DRT-1231), on a net the
# edit did not touch. That net's wires are destroyed, and the router runs again.
set route_args [list -verbose 1]
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
    lappend route_args {*}$::env(ECO_ROUTE_ARGS)
}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    if {$attempt > 3 || ![string match "*DRT-1231*" $message]} {
        fail "detailed route: $message"
    }
    set cleared 0
    foreach word [regexp -all -inline {\S+} $message] {
        set word [string trim $word ".,:'\"()"]
        set pin [get_pins -quiet $word]
        if {$pin eq ""} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {!$cleared} {
        fail "detailed route: $message"
    }
    puts "ECO round: DRT-1231, wires of $cleared net(s) destroyed, routing again"
}

# Antennas
set diode [setting ECO_DIODE sg13g2_antennanp]
set antenna_rounds [setting ECO_ANTENNA_ROUNDS 3]
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        fail "antenna violations left after $antenna_rounds repairs"
    }
    repair_antennas $diode -ratio_margin [setting ECO_ANTENNA_MARGIN 0]
    detailed_route {*}$route_args
}

# Fill and supplies
filler_placement [setting ECO_FILL_CELLS]
global_connect
check_placement

# Outputs
write_outputs

# Summary
# Fill cells are left out, since every round lays them anew.
set end_instances [instance_state $block]
set changes [dict create]
set changed 0
set counted 0
dict for {name after} $end_instances {
    set master [lindex $after 0]
    if {[string match *fill* $master]} {
        continue
    }
    incr counted
    if {![dict exists $start_instances $name]} {
        dict lappend changes added $master
    } elseif {[lindex [dict get $start_instances $name] 0] ne $master} {
        dict lappend changes resized "[lindex [dict get $start_instances $name] 0]>$master"
    } elseif {[dict get $start_instances $name] ne $after} {
        dict lappend changes moved $master
    } else {
        continue
    }
    incr changed
}
dict for {name before} $start_instances {
    if {![dict exists $end_instances $name] && ![string match *fill* [lindex $before 0]]} {
        dict lappend changes removed [lindex $before 0]
        incr changed
    }
}
set summary {}
lappend summary "ECO round: $input -> [setting ECO_DB_OUT], [expr {[clock seconds] - $start_time}] s"
foreach kind {added removed resized moved} {
    set masters [expr {[dict exists $changes $kind] ? [dict get $changes $kind] : {}}]
    set counts [dict create]
    foreach master $masters {
        dict incr counts $master
    }
    set listed {}
    foreach master [lsort [dict keys $counts]] {
        lappend listed "$master [dict get $counts $master]"
    }
    lappend summary "ECO round: $kind [llength $masters]: [join $listed {, }]"
}
set swapped 0
dict for {master count} $banned_before {
    incr swapped $count
}
set other [expr {$changed - $swapped - $chained}]
lappend summary "ECO round: changed $changed of $counted cells: $swapped swaps and $chained chain buffers of\
    banned cells, and $other others ([format %.2f [expr {100.0 * $other / $counted}]]%)"
set banned_after [count_masters $block $banned]
set left 0
dict for {master count} $banned_after {
    incr left $count
}
lappend summary "ECO round: banned cells $left ([join $banned {, }])"
lappend summary "ECO round: timing before, $start_timing"
lappend summary "ECO round: timing after repair, $repaired_timing"
puts [join $summary \n]
if {[info exists ::env(ECO_SUMMARY)] && $::env(ECO_SUMMARY) ne ""} {
    set channel [open $::env(ECO_SUMMARY) w]
    puts $channel [join $summary \n]
    close $channel
}
if {$left} {
    fail "$left banned cells left"
}
