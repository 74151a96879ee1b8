# Fanout and balance of the top's built clock tree, ahead of the repair against the port budgets

# The flow sources its hooks inside a procedure.
global block dbu partition_master insertion_index insertion_values step earliness registers_below \
    smallest_branch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Where a clock load leads: the net that it drives, or a sink
proc clock_load {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
        return [list [expr {[$master getName] eq $::partition_master ? "partition" : "fixed"}] {}]
    }
    if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        return [list net [[$inst findITerm GCLK] getNet]]
    }
    if {$pin eq "A" && [string match sg13g2_buf_* [$master getName]]} {
        return [list net [[$inst findITerm X] getNet]]
    }
    if {$pin eq "CLK" && [$master isSequential]} {
        return [list register {}]
    }
    return [list fixed {}]
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

# Partition insertion delay
# The partition's slow view gives its own tree as a max_clock_tree_path arc on clk, a table over the
# pin's transition.
set partition_master mud_part
set insertion_index {}
set insertion_values {}
foreach library $::env(ADDITIONAL_SLOW_LIBS) {
    if {[file tail $library] ne "${partition_master}_slow.lib"} {
        continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
    regexp $pattern $text -> index
    set insertion_index [split $index ,]
    set insertion_values [split $values ,]
}
if {[llength $insertion_values] == 0} {
    error "no max_clock_tree_path of $partition_master in ADDITIONAL_SLOW_LIBS"
}

proc partition_insertion {slew} {
    set index $::insertion_index
    set values $::insertion_values
    for {set step 1} {$step < [llength $index] - 1} {incr step} {
        if {$slew < [lindex $index $step]} {
            break
        }
    }
    set x0 [lindex $index [expr {$step - 1}]]
    set x1 [lindex $index $step]
    set y0 [lindex $values [expr {$step - 1}]]
    set y1 [lindex $values $step]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock nets from the port down, each with its loads and what they lead to
proc clock_nets {} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
                lassign [clock_load $iterm] kind next
                if {$kind eq "net" && $next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Wires to moved gates
# The PRE hook moved far-reaching clock gates to the middle of their sinks, away from the logic of
# their enables.
repair_design

# Fanout
# The builder can leave a root with more than eight loads (13 on one stretch's tap net), which
# breaks IHP's fanout limit. Such a net gets one more level: its loads, west to east, are shared
# among buffers of the driver's own cell.
set split_count 0
foreach net [clock_nets] {
    set loads [clock_loads $net]
    if {[llength $loads] <= 8} {
        continue
    }
    set driver [clock_driver $net]
    set master sg13g2_buf_8
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set master [[[$driver getInst] getMaster] getName]
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        insert_buffer -buffer_cell $master -load_pins [lmap iterm $group {pin_of $iterm}] \
            -location $location -buffer_name clock_split -net_name clock_split_net
        incr split_count
    }
    puts "Clock balance: [$net getName] had [llength $loads] loads, now $groups buffers"
}
if {$split_count > 0} {
    estimate_parasitics -placement
}

# Balance
# Gated registers end up later than free ones, by the gate and its own tree, and the stretches'
# trees differ in depth. We time the tree, take as target the arrival that all but the latest
# 5% of the registers reach, and delay every branch that ends early as a whole: a buffer of the
# driver's own cell is put right after the driver of the highest net whose sinks are all at least
# one step early. Branches of fewer than 32 registers are left as they are, since a first trial
# that evened out every gate's own tree took over 1,000 buffers. A partition counts with its own
# tree from the slow view. The SRAMs are clocked early on purpose and are never delayed.
set smallest_branch 32
set step 0.1
proc registers_below {net} {
    if {[dict exists $::registers_below $net]} {
        return [dict get $::registers_below $net]
    }
    set count 0
    foreach iterm [clock_loads $net] {
        lassign [clock_load $iterm] kind next
        switch $kind {
            register {
                incr count
            }
            partition {
                incr count 1000
            }
            net {
                incr count [registers_below $next]
            }
        }
    }
    dict set ::registers_below $net $count
    return $count
}

proc earliness {net target} {
    if {[dict exists $::earliness $net]} {
        return [dict get $::earliness $net]
    }
    set least 1e9
    foreach iterm [clock_loads $net] {
        lassign [clock_load $iterm] kind next
        switch $kind {
            register {
                set early [expr {$target - [clock_arrival $iterm]}]
            }
            partition {
                set pin [pin_of $iterm]
                set slew [sta::pin_property $pin slew_max_rise]
                set early [expr {$target - [clock_arrival $iterm] - [partition_insertion $slew]}]
            }
            net {
                set early [earliness $next $target]
            }
            default {
                set early -1e9
            }
        }
        set least [expr {min($least, $early)}]
    }
    dict set ::earliness $net $least
    return $least
}

proc delay_branches {net target} {
    set driver [clock_driver $net]
    if {[registers_below $net] < $::smallest_branch} {
        return 0
    }
    if {$driver ne "NULL" && [earliness $net $target] >= $::step} {
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            set master sg13g2_buf_4
        }
        set location [lmap value [[$driver getInst] getLocation] {expr {$value / double($::dbu)}}]
        set cell [get_cells [[$driver getInst] getName]]
        set kept [[$driver getInst] isDoNotTouch]
        if {$kept} {
            unset_dont_touch $cell
        }
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -location $location \
            -buffer_name clock_delay -net_name clock_delay_net
        if {$kept} {
            set_dont_touch $cell
        }
        return 1
    }
    set count 0
    foreach iterm [clock_loads $net] {
        lassign [clock_load $iterm] kind next
        if {$kind eq "net"} {
            incr count [delay_branches $next $target]
        }
    }
    return $count
}

# Early gates
# A gate's own branch is below the smallest branch that the balance delays, so the gates of one
# stretch's gate tap can clock their registers well before the registers of a neighbouring
# stretch tap (release 1.2's worst path at the top launched at 2.16 ns on stretch 2 and captured
# at 1.78 ns behind a gate on the gate tap of stretch 1). A gate whose registers all arrive at
# least two steps early gets a buffer in front of its clock pin, one a round. Gates behind another
# gate are left to the gate in front.
proc gate_registers_latest {net} {
    set latest -1e9
    foreach iterm [clock_loads $net] {
        lassign [clock_load $iterm] kind next
        switch $kind {
            register {
                set latest [expr {max($latest, [clock_arrival $iterm])}]
            }
            net {
                set latest [expr {max($latest, [gate_registers_latest $next])}]
            }
            default {
                return 1e9
            }
        }
    }
    return $latest
}

proc delay_gates {target} {
    set count 0
    foreach inst [$::block getInsts] {
        set output [$inst findITerm GCLK]
        set input [$inst findITerm CLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set driver [clock_driver [$input getNet]]
        if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] ne "NULL"} {
            continue
        }
        if {$target - [gate_registers_latest [$output getNet]] < 2 * $::step} {
            continue
        }
        set location [lmap value [$inst getLocation] {expr {$value / double($::dbu)}}]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [pin_of $input] -location $location \
            -buffer_name clock_gate_delay -net_name clock_gate_delay_net
        incr count
    }
    return $count
}

set registers {}
foreach net [clock_nets] {
    foreach iterm [clock_loads $net] {
        if {[lindex [clock_load $iterm] 0] eq "register"} {
            lappend registers $iterm
        }
    }
}
for {set round 1} {$round <= 8} {incr round} {
    set arrivals [lsort -real [lmap iterm $registers {clock_arrival $iterm}]]
    set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
    set earliness {}
    set registers_below {}
    set count [delay_branches [[$block findBTerm clk] getNet] $target]
    set gate_count [delay_gates $target]
    puts [format "Clock balance: round %d, registers %.3f to %.3f ns, target %.3f ns, %d delay buffers, %d in front of gates" \
        $round [lindex $arrivals 0] [lindex $arrivals end] $target $count $gate_count]
    if {$count + $gate_count == 0} {
        break
    }
    estimate_parasitics -placement
}

foreach net [clock_nets] {
    $net setSigType CLOCK
}
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] .. common cts_repair.tcl]
