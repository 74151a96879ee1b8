# Scan chains of reacher_mud, stitched by location
# Chain i enters partition i / 4 at its scan_in pin (the RTL wires that), leaves it at its
# scan_out pin, runs through a share of the top's flip-flops and ends at the top's scan_out[i].
# The flip-flops are split by x into one group per chain, balanced by count. The chains of the west
# partitions take the western groups, those of the east partitions the eastern ones.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster sg13g2_buf_2]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flip-flop whose output feeds the data input of exactly one other flip-flop, as the first
# stage of a synchronizer does. No chain may end on one.
proc feeds_one_register {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"}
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

# Serpentine order through strips of the given height, starting at the west or east end.
proc serpentine {flops strip_height from_west} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend keyed [list [expr {$y / $strip_height}] [expr {$from_west ? $x : -$x}] $flop]
    }
    set ordered {}
    set previous ""
    set row {}
    foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
        if {[lindex $item 0] ne $previous && $row ne ""} {
            lappend ordered {*}[expr {[llength $ordered] % 2 ? [lreverse $row] : $row}]
            set row {}
        }
        set previous [lindex $item 0]
        lappend row [lindex $item 2]
    }
    lappend ordered {*}$row
    return $ordered
}

# Partitions and their columns
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mud_part"} {
        dict set partitions [$inst getName] $inst
    }
}
set partition_chains [llength [lsearch -all [lmap mterm [[[lindex [dict values $partitions] 0] getMaster] getMTerms] {$mterm getName}] {scan_out*}]]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {$chain_count != [dict size $partitions] * $partition_chains} {
    error "$chain_count scan outputs for [dict size $partitions] partitions of $partition_chains chains each"
}
set west_column [tcl::mathfunc::min {*}[lmap inst [dict values $partitions] {[$inst getBBox] xMin}]]

# Scan flip-flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set groups {}
for {set group 0} {$group < $chain_count} {incr group} {
    lappend groups [lrange $flops [expr {$group * $per_chain}] [expr {($group + 1) * $per_chain - 1}]]
}

# Chains of the west column take groups from the west end, the others from the east end
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set partition [dict get $partitions "u_part[expr {$chain / $partition_chains}]"]
    if {[[$partition getBBox] xMin] == $west_column} {
        lappend west_chains $chain
    } else {
        lappend east_chains $chain
    }
}
set group_of {}
foreach chain [concat $west_chains [lreverse $east_chains]] group [concat [lrange $groups 0 [expr {[llength $west_chains] - 1}]] \
        [lreverse [lrange $groups [llength $west_chains] end]]] {
    dict set group_of $chain $group
}

set core [$block getCoreArea]
set links 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set partition [dict get $partitions "u_part[expr {$chain / $partition_chains}]"]
    set group [dict get $group_of $chain]

    # Order: from the partition's pin field down and across the group, west to east
    set area [expr {[$core dy] * ([lindex [centre [lindex $group end]] 0] - [lindex [centre [lindex $group 0]] 0] + 1)}]
    set strip [expr {max($dbu, int(sqrt(3.0 * $area / max(1, [llength $group]))))}]
    set order [serpentine $group $strip 1]
    set k [expr {[llength $order] - 1}]
    while {$k > 0 && [feeds_one_register [lindex $order $k]]} {
        incr k -1
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    # Entry from the partition's scan output
    set pin [$partition findITerm "scan_out\[[expr {$chain % $partition_chains}]\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$partition getName]_scan_out_$chain"]
        $pin connect $net
    }
    [[lindex $order 0] findITerm SCD] connect $net

    # Links
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        [$to findITerm SCD] connect [output_net $from]
        incr links
    }

    # Exit to the top's scan output
    # The RTL ties scan_out low. The tie cell gives way to a buffer from the chain's last flip-flop.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net [lindex $order end]]
    [$buffer findITerm X] connect $out_net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {[$core yMin]}]
    $buffer setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    lappend lengths [llength $order]
}

puts "Scan stitch: $chain_count chains with [join $lengths {, }] of the top's flip-flops, $links links"
