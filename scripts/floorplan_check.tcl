# Floorplan and scan check of a placed or routed partition and of the flow's settings
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
set notes {}

proc fault {text} {
    global faults
    lappend faults $text
}

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]
}

# Utilization, measured at the start of placement
set channel [open $::env(CHECK_UTILIZATION)]
set utilization ""
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "utilization_pct"} {
        set utilization [lindex $line 1]
    }
}
close $channel
if {$utilization eq ""} {
    fault "no utilization figure in $::env(CHECK_UTILIZATION)"
} elseif {abs($utilization - $::env(CHECK_UTIL_TARGET)) > $::env(CHECK_UTIL_TOLERANCE)} {
    fault "utilization $utilization% is not within $::env(CHECK_UTIL_TOLERANCE)% of $::env(CHECK_UTIL_TARGET)%"
}
lappend notes "utilization $utilization%"

# SRAMs: two on the north edge in R0 and two on the south edge in MX, flush with the west and east edges
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    fault "[llength $srams] SRAMs, not 4"
}
set north 0
set south 0
set field_west [$die xMin]
set field_east [$die xMax]
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box yMax] == [$die yMax]} {
        incr north
        if {[$inst getOrient] ne "R0"} {
            fault "$name lies on the north edge in [$inst getOrient], not R0"
        }
    } elseif {[$box yMin] == [$die yMin]} {
        incr south
        if {[$inst getOrient] ne "MX"} {
            fault "$name lies on the south edge in [$inst getOrient], not MX"
        }
        if {[$box xMin] == [$die xMin]} {
            set field_west [$box xMax]
        } else {
            set field_east [$box xMin]
        }
    } else {
        fault "$name touches neither the north nor the south edge"
    }
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        fault "$name is flush with neither the west nor the east edge"
    }
}
if {$north != 2 || $south != 2} {
    fault "$north SRAMs on the north edge and $south on the south edge, not two each"
}

# Keep-outs: no row and no cell within the keep-out of an SRAM
set keepout [expr {round($::env(CHECK_SRAM_KEEPOUT) * $dbu)}]
set blocked {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend blocked [list [$inst getName] [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
proc intrudes {box} {
    global blocked
    foreach zone $blocked {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return $name
        }
    }
    return ""
}
foreach row [$block getRows] {
    set sram [intrudes [$row getBBox]]
    if {$sram ne ""} {
        fault "row [$row getName] lies within the keep-out of $sram"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
        set sram [intrudes [$inst getBBox]]
        if {$sram ne ""} {
            incr intruders
            if {$intruders <= 10} {
                fault "[$inst getName] lies within the keep-out of $sram"
            }
        }
    }
}
if {$intruders > 10} {
    fault "[expr {$intruders - 10}] more cells within SRAM keep-outs"
}

# Pins: signals on the south edge between the south SRAMs, on the pin layer; supplies on TopMetal1
set pin_west ""
set pin_east ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    fault "supply pin $name has a shape on $layer"
                }
                continue
            }
            if {$layer ne $::env(CHECK_PIN_LAYER)} {
                fault "pin $name lies on $layer, not $::env(CHECK_PIN_LAYER)"
            }
            if {[$shape yMin] != [$die yMin]} {
                fault "pin $name is not on the south edge"
            }
            if {[$shape xMin] < $field_west || [$shape xMax] > $field_east} {
                fault "pin $name ([um [$shape xMin]]) lies outside the field between the south SRAMs"
            }
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {$pin_west eq "" || $centre < $pin_west} {
                set pin_west $centre
            }
            if {$pin_east eq "" || $centre > $pin_east} {
                set pin_east $centre
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        fault "port $name has no pin"
    }
}

# Input diodes, once global routing has added them
# The top puts no diode at our inputs, so each input net needs its own diode beside its pin.
if {[info exists ::env(CHECK_INPUT_DIODE_UM)] && $::env(CHECK_INPUT_DIODE_UM) ne ""} {
    set reach [expr {round($::env(CHECK_INPUT_DIODE_UM) * $dbu)}]
    set inputs 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr inputs
        set pin [$bterm getBBox]
        set near 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                continue
            }
            set cell [[$iterm getInst] getBBox]
            set dx [expr {max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax], 0)}]
            set dy [expr {max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax], 0)}]
            if {max($dx, $dy) <= $reach} {
                set near 1
            }
        }
        if {!$near} {
            fault "input [$bterm getName] has no antenna diode within $::env(CHECK_INPUT_DIODE_UM) um of its pin"
        }
    }
    lappend notes "input diodes checked at $inputs pins"
}

# Routing layers: signals on Metal1 to Metal5, in the flow's settings and in the database
set layer_number {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_number [$layer getName] [$layer getRoutingLevel]
    }
}
set top_signal [dict get $layer_number Metal5]
foreach {setting value} [list MIN_ROUTING_LAYER $::env(CHECK_MIN_LAYER) MAX_ROUTING_LAYER $::env(CHECK_MAX_LAYER)] {
    if {![dict exists $layer_number $value] || [dict get $layer_number $value] > $top_signal} {
        fault "$setting is $value, outside Metal1 to Metal5"
    }
}
if {$::env(CHECK_MAX_LAYER) ne "Metal5"} {
    fault "MAX_ROUTING_LAYER is $::env(CHECK_MAX_LAYER), not Metal5"
}
if {[$block getMaxRoutingLayer] > $top_signal} {
    fault "the database routes signals up to layer [$block getMaxRoutingLayer]"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    # Opcodes: 0 to 2 open a path, a junction or a short on a layer, 12 ends the wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2} && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
            incr high_wires
        }
    }
}
if {$high_wires > 0} {
    fault "$high_wires signal wire paths above Metal5"
}

# TopMetal1-free band, 600 um wide, centred on the pin field, over the full height
if {$pin_west eq ""} {
    fault "no signal pins, so no pin field"
} else {
    set centre [expr {($pin_west + $pin_east) / 2}]
    set band_west [expr {$centre - round($::env(CHECK_BAND_WIDTH) / 2.0 * $dbu)}]
    set band_east [expr {$centre + round($::env(CHECK_BAND_WIDTH) / 2.0 * $dbu)}]
    # Signal wires never reach TopMetal1 (above), so only the grid is looked at here.
    set in_band 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level > [dict get $layer_number TopMetal1]} {
                    fault "supply shape of [$net getName] on [[$shape getTechLayer] getName], above TopMetal1"
                } elseif {$level == [dict get $layer_number TopMetal1] && [$shape xMin] < $band_east && [$shape xMax] > $band_west} {
                    incr in_band
                }
            }
        }
    }
    if {$in_band > 0} {
        fault "$in_band TopMetal1 shapes inside the band from [um $band_west] to [um $band_east] um"
    }
    lappend notes "TopMetal1-free band [um $band_west] to [um $band_east] um"
}

# Scan: every register a scan flip-flop, enables from scan_en, chains where stitched
set flops {}
set plain 0
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master getType] ne "BLOCK"} {
        incr plain
        if {$plain <= 10} {
            fault "register [$inst getName] is a plain [$master getName]"
        }
    }
}
foreach gate $gates {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        fault "clock gate [$gate getName] is a [[$gate getMaster] getName], not sg13g2_slgcp_1"
    }
}

# Loads behind buffers and inverters, as {instance pin inverted}, ports as {port name inverted}
proc loads_of {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set next [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_of $next [expr {$inverted ^ [is_inverter $inst]}]]
            }
        } else {
            lappend found [list $inst [[$iterm getMTerm] getName] $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    return $found
}

set enabled {}
set scan_en [[$block findBTerm scan_en] getNet]
foreach load [loads_of $scan_en] {
    if {[lindex $load 1] eq "SCE" && ![lindex $load 2]} {
        dict set enabled [[lindex $load 0] getName] 1
    }
}
foreach inst [concat $flops $gates] {
    if {![dict exists $enabled [$inst getName]]} {
        fault "[$inst getName] has its SCE pin off scan_en"
    }
}
proc widest_fanout {net} {
    set most 0
    set inputs 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr inputs
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set next [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
            set most [expr {max($most, [widest_fanout $next])}]
        }
    }
    expr {max($most, $inputs)}
}
set widest [widest_fanout $scan_en]
if {$widest > $::env(CHECK_MAX_FANOUT)} {
    fault "the scan_en tree has a net of fanout $widest, over $::env(CHECK_MAX_FANOUT)"
}

proc feeds_one_register {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [lsearch -all -inline -not -index 1 [loads_of $net] SCD]
    expr {[llength $loads] == 1 && [lindex $loads 0 1] eq "D" && [[[lindex $loads 0 0] getMaster] findMTerm SCD] ne "NULL"}
}

set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    lappend notes "scan chains not stitched yet"
} else {
    set visited {}
    set lengths {}
    for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fault "scan_in\[$chain\] reaches no chain"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set last ""
        while 1 {
            set next [lsearch -all -inline -index 1 [loads_of $net] SCD]
            set out [lsearch -all -inline -exact -index 1 [lsearch -all -inline -index 0 [loads_of $net] port] "scan_out\[$chain\]"]
            if {[llength $out] == 1 && [llength $next] == 0} {
                break
            }
            if {[llength $next] != 1} {
                fault "chain $chain splits or ends after $length flip-flops ([llength $next] scan inputs follow)"
                set last ""
                break
            }
            set flop [lindex $next 0 0]
            if {[dict exists $visited [$flop getName]]} {
                fault "chain $chain meets [$flop getName] a second time"
                set last ""
                break
            }
            dict set visited [$flop getName] $chain
            incr length
            set last $flop
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} {
                fault "chain $chain stops at [$flop getName], whose Q drives nothing"
                set last ""
                break
            }
        }
        if {$last ne "" && [feeds_one_register $last]} {
            fault "chain $chain ends on [$last getName], the first stage of a register pair"
        }
        lappend lengths $length
    }
    if {[dict size $visited] != [llength $flops]} {
        fault "chains hold [dict size $visited] of [llength $flops] scan flip-flops"
    }
    lappend notes "chains of [join $lengths {, }] flip-flops"
}

foreach note $notes {
    puts "note: $note"
}
if {[llength $faults] > 0} {
    foreach text $faults {
        puts "FAIL $text"
    }
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check: pass"
