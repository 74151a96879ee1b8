# Clock trunk of reacher_mud, ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# The repairs after the tree move cells along late paths and place a crowded die again, which took
# eleven port buffers of release 1.2 up to 0.6 mm from their pins. The buffers that the placement
# hook kept at their pins are legal since detailed placement and are made FIRM here.
set held 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
}
puts "Port buffers: $held held at their pins"

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# One trunk cell at {x y} in microns, driven from the net named by from, with a new net of its own
proc trunk_buffer {name master x y from} {
    place_inst -name $name -cell $master -location [list $x $y] -status PLACED
    set net [make_net ${name}_net]
    connect_pin $from $name/A
    connect_pin ${name}_net $name/X
    [[ord::get_db_block] findNet ${name}_net] setSigType CLOCK
    set_dont_touch [get_cells $name]
    return ${name}_net
}

proc move_sink {iterm net_name} {
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $net_name]
}

# Strip of the top's own logic
# It runs the width of the core below the south partitions. The trunk runs along it south of the
# two SRAMs, which stand against the partitions' edge.
set core [$block getCoreArea]
set strip_west [microns [$core xMin]]
set strip_east [microns [$core xMax]]
set strip_south [microns [$core yMin]]
set sram_south 1e9
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    if {[$inst findITerm clk] ne "NULL"} {
        lappend partitions $inst
        set partition_south [microns [[$inst getBBox] yMin]]
    } else {
        lappend srams $inst
        set sram_south [expr {min($sram_south, [microns [[$inst getBBox] yMin]])}]
    }
}
set trunk_y [expr {($strip_south + $sram_south) / 2}]

# Sinks of the clock pin
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]
set pin_box [lindex [$clock_port getBPins] 0]
set pin_x [microns [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]]
puts "Clock trunk: [llength $sinks] sinks on [$clock_net getName], pin at x $pin_x um"

# Root at the pin
# One sg13g2_buf_16 beside the pin takes the port's whole load, about 0.9 mm of wire to the centre
# of the strip and the first trunk cell.
set root_net [trunk_buffer clock_root sg13g2_buf_16 $pin_x [expr {$strip_south + 4}] [$clock_net getName]]
foreach iterm $sinks {
    if {[[$iterm getInst] getName] ne "clock_root"} {
        move_sink $iterm $root_net
    }
}
$clock_net setSigType CLOCK

# Trunk
# A binary tree along the strip, so that every branch from the centre has the same length. Eight
# stretches of about 500 um each hold 90 to 424 sinks, which the builder reaches in two levels of
# leaves everywhere, so the stretches end up with the same depth. The centre and the two halves
# drive 1 to 2 mm of wire and get sg13g2_buf_16; the quarters and stretches drive 0.25 to 0.5 mm
# and get sg13g2_buf_8.
set stretches 8
set stretch_width [expr {($strip_east - $strip_west) / $stretches}]
set centre [trunk_buffer clock_trunk sg13g2_buf_16 [expr {($strip_west + $strip_east) / 2}] $trunk_y $root_net]
set level_nets [list $centre]
set level_names [list clock_trunk]
set span [expr {$strip_east - $strip_west}]
foreach {level master} {half sg13g2_buf_16 quarter sg13g2_buf_8 stretch sg13g2_buf_8} {
    set count [expr {2 * [llength $level_nets]}]
    set width [expr {$span / $count}]
    set next_nets {}
    set next_names {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$strip_west + ($index + 0.5) * $width}]
        set name clock_${level}_$index
        lappend next_nets [trunk_buffer $name $master $x $trunk_y [lindex $level_nets [expr {$index / 2}]]]
        lappend next_names $name
    }
    set level_nets $next_nets
    set level_names $next_names
}
set tap_nets $level_nets

# Partitions
# A partition's own tree adds about 0.9 ns at the slow corner, so its pin is clocked from the
# trunk's centre, four stages ahead of the top's registers. One sg13g2_buf_8 under each column's
# clock pins drives both partitions of the column, the north one over about 850 um of wire.
set column_nets {}
foreach inst $partitions {
    set iterm [$inst findITerm clk]
    set x [format %.2f [pin_x $iterm]]
    if {![dict exists $column_nets $x]} {
        set y [expr {$partition_south - 12}]
        set index [dict size $column_nets]
        dict set column_nets $x [trunk_buffer clock_partitions_$index sg13g2_buf_8 $x $y $centre]
    }
}
foreach inst $partitions {
    set iterm [$inst findITerm clk]
    move_sink $iterm [dict get $column_nets [format %.2f [pin_x $iterm]]]
}

# Stretches
# Every other sink goes to the tap of its stretch. The SRAMs read and write at their clock pins,
# with 6.6 ns from clock to output at the slow corner, so each is clocked from the net ahead of its
# stretch's tap, three stages before the registers. The register clock gate drives about 50 sinks,
# inferred gates among them, and its registers came 0.5 ns after the others when it was clocked
# there too, so it is clocked from the trunk's centre instead.
set early_nets {}
foreach name $level_names {
    lappend early_nets [get_name [get_nets -of_objects [get_pins $name/A]]]
}
set root_net_object [$block findNet $root_net]
set wide_gates {}

# A stretch with clock gates has a second tap beside the first for them, so that the gates' own
# trees can be balanced against the free registers by delaying the register tap as a whole.
set gate_nets {}
foreach iterm [$root_net_object getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clock_* [$inst getName]]} {
        continue
    }
    set index [expr {min($stretches - 1, max(0, int(([pin_x $iterm] - $strip_west) / $stretch_width)))}]
    set is_gate [expr {[$inst findITerm GCLK] ne "NULL"}]
    set gated_loads 0
    if {$is_gate} {
        set gated_loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    }
    if {$gated_loads > 9 && [[[[$inst findITerm GCLK] getNet] getTermBBox] dx] > $stretch_width * $dbu} {
        lappend wide_gates $inst
    } elseif {$gated_loads > 9} {
        move_sink $iterm $centre
    } elseif {[lsearch -exact $srams $inst] >= 0} {
        move_sink $iterm [lindex $early_nets $index]
    } elseif {$is_gate} {
        if {![dict exists $gate_nets $index]} {
            set location [[$block findInst [lindex $level_names $index]] getLocation]
            dict set gate_nets $index [trunk_buffer clock_gates_$index sg13g2_buf_8 \
                [microns [lindex $location 0]] [microns [lindex $location 1]] [lindex $early_nets $index]]
        }
        move_sink $iterm [dict get $gate_nets $index]
    } else {
        move_sink $iterm [lindex $tap_nets $index]
    }
}

# Gates over several stretches
# The weight engine's coarse gate feeds about 260 inferred gates spread over 2.4 mm, and its own
# tree takes some 1.4 ns. Such a gate is moved to the middle of its sinks on the trunk's row and
# clocked from the root, ahead of the whole trunk, so that its registers end near the others. The
# POST hook mends the enable wires that the move stretches.
foreach inst $wide_gates {
    set west 1e12
    set east -1e12
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] ne $inst} {
            set load_x [lindex [[$load getInst] getLocation] 0]
            set west [expr {min($west, $load_x)}]
            set east [expr {max($east, $load_x)}]
        }
    }
    set x [expr {int(($west + $east) / 2)}]
    $inst setLocation $x [expr {int($trunk_y * $dbu)}]
    $inst setPlacementStatus PLACED
    move_sink [$inst findITerm CLK] $root_net
    puts "Clock trunk: [$inst getName] at x [microns $x] um, clocked from the root"
}

# Gated nets
# The builder grows a tree only on the nets that it is given. The register clock gate drives more
# than the fanout limit. An inferred gate drives at most eight registers, but the registers of
# one enable can lie up to 1.9 mm apart, and the gate (drive 1) keeps its edge under 0.15 ns at the
# typical corner only up to about 34 fF, eight clock pins and some 60 um of wire. A gate whose
# registers span more than 40 um, nearly every one, therefore gets a tree too. So does every gate
# behind another gate, however close its registers: the builder counts the registers behind an
# unlisted gate as sinks of the tree above it, which took the weight engine's coarse tree from four
# levels to seven once the gate copies gave some gates compact clusters.
set gated_nets {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set box [$net getTermBBox]
    set span [microns [expr {[$box dx] + [$box dy]}]]
    set nested 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            set nested 1
        }
    }
    if {[llength [$net getITerms]] > 9 || $span > 40 || $nested} {
        lappend gated_nets [$net getName]
    }
}
puts "Clock trunk: [llength $gated_nets] gated nets get a tree"
foreach net [concat $tap_nets [dict values $gate_nets]] {
    puts "Clock trunk: tree on $net, [expr {[llength [[$block findNet $net] getITerms]] - 1}] sinks"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $tap_nets [dict values $gate_nets] $gated_nets]}"
