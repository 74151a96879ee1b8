# Antenna diodes at the partitions' edges and the top's input pins
# The partitions' abstract carries no antenna values, so a top wire into a partition input, or
# out of a partition output to a gate here, could break the antenna rule unseen at either level.
# Each such input pin and each gate that a partition drives gets a diode beside it before global
# routing. The legalizer then moves the diodes into the nearest free sites.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]

proc add_diode {block diode net name x y} {
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set inputs 0
set loads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mud_part"} {
        continue
    }
    set part_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [string map {[ _ ] {} / _} [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            # Pins lie on the partition's south edge, so the diode goes just below it.
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            add_diode $block $diode $net "part_diode_[$inst getName]_$pin_name" $x [expr {[$part_box yMin] - 4 * $dbu}]
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    set cell [$load getInst]
                    lassign [$cell getLocation] x y
                    add_diode $block $diode $net "load_diode_[$inst getName]_${pin_name}_$loads" $x $y
                    incr loads
                }
            }
        }
    }
}
puts "Partition input diodes: $inputs, diodes at partition loads: $loads"

source [file join [file dirname [info script]] .. common port_diodes.tcl]
