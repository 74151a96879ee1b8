# Floorplan check of the placed top against the plan: outline, partitions and channels, SRAMs,
# pin order and sides, the TopMetal1 bands over the south partitions, supply layers and the
# burst_start registers under their partition.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set notes {}

proc fault {text} {
    global faults
    lappend faults $text
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlap {a1 a2 b1 b2} {
    expr {min($a2, $b2) - max($a1, $b1)}
}

# Outline
# A 2:1 die of about the planned width.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 2 * $die_height) > 0.01 * $die_width} {
    fault "the die is $die_width by $die_height um, not 2:1"
}
if {abs($die_width - $::env(CHECK_DIE_WIDTH)) > 0.02 * $::env(CHECK_DIE_WIDTH)} {
    fault "the die is $die_width um wide, not about $::env(CHECK_DIE_WIDTH) um"
}
lappend notes "die $die_width x $die_height um"

# Partitions
# u_part0 and u_part1 form the south row, u_part2 and u_part3 the north row, west to east, all R0.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mud_part"} {
        dict set partitions [$inst getName] $inst
    }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
    fault "the partitions are [lsort [dict keys $partitions]], not u_part0 to u_part3"
    puts "Top floorplan check: FAIL"
    foreach text $faults {
        puts "  $text"
    }
    exit 1
}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [dict get $partitions $name]
    set box($name) [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fault "$name is in [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed"
    }
}
foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
    if {[$box($west) yMin] != [$box($east) yMin]} {
        fault "$west and $east do not form one row"
    }
    if {[$box($west) xMax] >= [$box($east) xMin]} {
        fault "$west is not west of $east"
    }
}
foreach {south north} {u_part0 u_part2 u_part1 u_part3} {
    if {[$box($south) xMin] != [$box($north) xMin]} {
        fault "$south and $north do not form one column"
    }
    if {[$box($south) yMax] >= [$box($north) yMin]} {
        fault "$south is not south of $north"
    }
}

# Channels
# At most 40 um between partitions, and free of cells.
set column_channel [um [expr {[$box(u_part1) xMin] - [$box(u_part0) xMax]}]]
set row_channel [um [expr {[$box(u_part2) yMin] - [$box(u_part0) yMax]}]]
foreach {label width} [list column $column_channel row $row_channel] {
    if {$width <= 0 || $width > 40.0} {
        fault "the $label channel is $width um, not above 0 and at most 40 um"
    }
}
lappend notes "channels $column_channel um (column) and $row_channel um (row)"
set channels [list \
    [list [$box(u_part0) xMax] [$box(u_part0) yMin] [$box(u_part1) xMin] [$box(u_part2) yMax]] \
    [list [$box(u_part0) xMin] [$box(u_part0) yMax] [$box(u_part1) xMax] [$box(u_part2) yMin]]]
set in_channels 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[overlap [$cell xMin] [$cell xMax] $x1 $x2] > 0 && [overlap [$cell yMin] [$cell yMax] $y1 $y2] > 0} {
            incr in_channels
        }
    }
}
if {$in_channels} {
    fault "$in_channels cells lie in the channels between partitions"
}

# Strip
# About the planned height between the die's south edge and the south row.
set strip [um [expr {[$box(u_part0) yMin] - [$die yMin]}]]
if {abs($strip - $::env(CHECK_STRIP_HEIGHT)) > 0.05 * $::env(CHECK_STRIP_HEIGHT)} {
    fault "the strip is $strip um high, not about $::env(CHECK_STRIP_HEIGHT) um"
}
lappend notes "strip $strip um"

# Pin fields of the south partitions
set fields {}
foreach name {u_part0 u_part1} {
    set inst [dict get $partitions $name]
    set west 1e12
    set east -1e12
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getBBox]
        if {[$pin yMin] != 0} {
            fault "$name pin [$mterm getName] is not on its south edge"
        }
        set west [expr {min($west, [$box($name) xMin] + [$pin xMin])}]
        set east [expr {max($east, [$box($name) xMin] + [$pin xMax])}]
    }
    dict set fields $name [list $west $east]
}

# SRAMs
# Both in R0 against the south row's south edge, clear of the pin fields.
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "mud_part"} {
        continue
    }
    incr srams
    set name [$inst getName]
    set sram [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fault "$name is in [$inst getOrient], not R0 with its pins facing south"
    }
    set gap [um [expr {[$box(u_part0) yMin] - [$sram yMax]}]]
    if {$gap < 0 || $gap > $::env(CHECK_SRAM_GAP) + 0.5} {
        fault "$name ends $gap um below the south row, not against it"
    }
    dict for {partition field} $fields {
        if {[overlap [$sram xMin] [$sram xMax] {*}$field] > -10 * $dbu} {
            fault "$name comes within 10 um of the pin field of $partition"
        }
    }
}
if {$srams != 2} {
    fault "the top holds $srams SRAMs, not 2"
}

# Pins
# All on the south edge on the pin layer, west to east in the neighbours' order, buses LSB first.
set order {
    sb0_i sb0_q sb0_valid sb0_block sb1_i sb1_q sb1_valid sb1_block
    sb2_i sb2_q sb2_valid sb2_block sb3_i sb3_q sb3_valid sb3_block
    ce_data ce_last ce_valid ce_ready
    clk rst_n
    so_data so_band so_last so_valid so_ready
    s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready s_axi_aresetn s_axi_phase
    test_mode scan_en scan_in scan_out
}
set rank {}
foreach name $order {
    dict set rank $name [dict size $rank]
}
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index]} {
        fault "port $name has a name the check cannot read"
        continue
    }
    if {![dict exists $rank $base]} {
        fault "port $name has no place in the pin order"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fault "port $name has [llength $pins] pins"
        continue
    }
    set pin [lindex $pins 0]
    set shape [lindex [$pin getBoxes] 0]
    if {[$shape yMin] != [$die yMin]} {
        fault "port $name is not on the south edge"
    }
    if {[[$shape getTechLayer] getName] ne $::env(CHECK_PIN_LAYER)} {
        fault "port $name is on [[$shape getTechLayer] getName], not $::env(CHECK_PIN_LAYER)"
    }
    lappend placed [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [dict get $rank $base] \
        [expr {$index eq "" ? 0 : $index}] $name]
}
set previous ""
foreach pin [lsort -integer -index 0 $placed] {
    lassign $pin x group bit name
    if {$previous ne ""} {
        lassign $previous - last_group last_bit last_name
        if {$group < $last_group || ($group == $last_group && $bit <= $last_bit)} {
            fault "port $name lies east of $last_name"
        }
    }
    set previous $pin
}
lappend notes "[llength $placed] pins"

# TopMetal1 bands
# Over each south partition a band 600 um wide, centred on its pin field, holds no TopMetal1 of
# the partition or of the top's supply, and at least 182 of the top's TopMetal1 tracks.
set band_layer [$tech findLayer TopMetal1]
set grid [$block findTrackGrid $band_layer]
set track_x [$grid getGridX]
dict for {partition field} $fields {
    lassign $field west east
    set centre [expr {($west + $east) / 2}]
    set band_west [expr {$centre - 300 * $dbu}]
    set band_east [expr {$centre + 300 * $dbu}]
    set tracks 0
    foreach x $track_x {
        if {$x >= $band_west && $x <= $band_east} {
            incr tracks
        }
    }
    if {$tracks < 182} {
        fault "the band over $partition has $tracks TopMetal1 tracks, fewer than 182"
    }
    lappend notes "$tracks TopMetal1 tracks over $partition"
    set master [[dict get $partitions $partition] getMaster]
    set origin [$box($partition) xMin]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $band_layer &&
                        [overlap [expr {$origin + [$shape xMin]}] [expr {$origin + [$shape xMax]}] $band_west $band_east] > 0} {
                    fault "$partition has a TopMetal1 pin shape of [$mterm getName] in its band"
                }
            }
        }
    }
    foreach shape [$master getObstructions] {
        if {[$shape getTechLayer] eq $band_layer &&
                [overlap [expr {$origin + [$shape xMin]}] [expr {$origin + [$shape xMax]}] $band_west $band_east] > 0} {
            fault "$partition has a TopMetal1 obstruction in its band"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $band_layer &&
                        [overlap [$wire xMin] [$wire xMax] $band_west $band_east] > 0 &&
                        [overlap [$wire yMin] [$wire yMax] [$box($partition) yMin] [$box($partition) yMax]] > 0} {
                    fault "[$net getName] has TopMetal1 in the band over $partition"
                }
            }
        }
    }
}

# Supply pins and routing layers
# The top's supply pins lie on TopMetal2, and signals route up to TopMetal1.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "TopMetal2"} {
                fault "supply pin [$bterm getName] has a shape on [[$shape getTechLayer] getName]"
            }
        }
    }
}
if {$::env(CHECK_MAX_LAYER) ne "TopMetal1"} {
    fault "signals route up to $::env(CHECK_MAX_LAYER), not TopMetal1"
}

# Burst start registers
# The register that drives each partition's burst_start lies under that partition's pin field,
# within 60 um of the strip's north edge, and any buffer or inverter on the wire lies in the
# column's band, so that the wire runs straight up to the partition.
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set column [expr {$name in {u_part0 u_part2} ? "u_part0" : "u_part1"}]
    lassign [dict get $fields $column] west east
    set band_west [expr {($west + $east) / 2 - 300 * $dbu}]
    set band_east [expr {($west + $east) / 2 + 300 * $dbu}]
    set net [[[dict get $partitions $name] findITerm burst_start] getNet]
    set driver ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm CLK] ne "NULL" ||
                ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
            break
        }
        set cell [$driver getBBox]
        if {[$cell xMax] < $band_west || [$cell xMin] > $band_east} {
            fault "[$driver getName] on $name/burst_start lies outside the column's band"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
        fault "$name/burst_start does not come from a register"
        continue
    }
    set cell [$driver getBBox]
    if {[$cell xMax] < $west || [$cell xMin] > $east || [$cell yMax] < [$box(u_part0) yMin] - 60 * $dbu} {
        fault "[$driver getName], which drives $name/burst_start, is not under the pin field"
    }
}

if {[llength $faults]} {
    puts "Top floorplan check: FAIL"
    foreach text $faults {
        puts "  $text"
    }
    exit 1
}
puts "Top floorplan check: PASS ([join $notes {, }])"
