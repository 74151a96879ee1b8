# Scan chains stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set port_buffer [$db findMaster sg13g2_buf_2]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flip-flop whose output feeds the data input of exactly one other flip-flop, as the first
# stage of a synchronizer does. No chain may end on one.
proc feeds_one_register {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"}
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_buffer {inst} {
    regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Strip order: within strips of the given height, alternately west to east and east to west.
proc serpentine {flops strip_height upward} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set strip [expr {$y / $strip_height}]
        if {!$upward} {
            set strip [expr {-$strip}]
        }
        lappend keyed [list $strip $x $flop]
    }
    set ordered {}
    set previous ""
    set row {}
    set strips 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        if {[lindex $item 0] ne $previous && $row ne ""} {
            lappend ordered {*}[expr {$strips % 2 ? [lreverse $row] : $row}]
            incr strips
            set row {}
        }
        set previous [lindex $item 0]
        lappend row [lindex $item 2]
    }
    lappend ordered {*}[expr {$strips % 2 ? [lreverse $row] : $row}]
    return $ordered
}

# Scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
set core [$block getCoreArea]

# Chain order
# The flip-flops are split by x into one group per chain, balanced by count. Each chain climbs
# the west half of its group and comes back down the east half, strip by strip, so that both of
# its ends lie near the pin field on the south edge. The strip height that gives the shortest
# walk is about sqrt(3 A / n) for n flip-flops over an area A.
set chains {}
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $group] / 2}]
    set west [lrange $group 0 [expr {$half - 1}]]
    set east [lrange $group $half end]
    set area [expr {[$core dy] * ([lindex [centre [lindex $group end]] 0] - [lindex [centre [lindex $group 0]] 0] + 1)}]
    set strip [expr {max($dbu, int(sqrt(3.0 * $area / max(1, [llength $group]))))}]
    set order [concat [serpentine $west $strip 1] [serpentine $east $strip 0]]
    set k [expr {[llength $order] - 1}]
    while {$k > 0 && [feeds_one_register [lindex $order $k]]} {
        incr k -1
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    lappend chains $order
}

# Scan inputs
# Each scan_in pin reaches its chain through a buffer at the pin.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    set loads [input_pins $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set into [[[lindex $loads 0] getInst] findITerm X]
        set scan_net [$into getNet]
    } else {
        foreach iterm $loads {
            $iterm disconnect
        }
        set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $net
        set scan_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm X] connect $scan_net
        set pin [$bterm getBBox]
        $buffer setLocation [$pin xMin] [expr {[$pin yMax] + $dbu}]
        $buffer setPlacementStatus PLACED
    }
    [[lindex $chains $chain 0] findITerm SCD] connect $scan_net
}

# Links
set links 0
foreach order $chains {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        [$to findITerm SCD] connect [output_net $from]
        incr links
    }
}

# Scan outputs
# The RTL ties scan_out low. The tie cell gives way to a buffer from the chain's last flip-flop.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set last [lindex $chains $chain end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [is_buffer $driver]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect [output_net $last]
    } else {
        set tie_net $net
        $bterm disconnect
        set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
        $bterm connect $net
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect [output_net $last]
        [$buffer findITerm X] connect $net
        set pin [$bterm getBBox]
        $buffer setLocation [$pin xMin] [expr {[$pin yMax] + $dbu}]
        $buffer setPlacementStatus PLACED
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        if {[llength [input_pins $tie_net]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}

puts "Scan stitch: $chain_count chains of [join [lmap order $chains {llength $order}] {, }] flip-flops, $links links"
