# Antenna diodes at the loads of partition outputs and at the top's input pins
# The partitions' abstract carries no antenna values, so a top wire out of a partition output to a
# gate here could break the antenna rule unseen at either level. Each gate that a partition drives
# gets a diode beside it before global routing, and the legalizer moves it into the nearest free
# site.
# Partition inputs get no diode here. The partition puts its own diode beside every input pin,
# which its floorplan check holds. A diode of ours for a north partition found no row in the
# channel and was legalized into the south strip beside the driver, where the router joined
# driver, diodes and branches at one point, and the extraction lost one branch.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net name x y} {
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set loads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mud_part"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [string map {[ _ ] {} / _} [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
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
puts "Diodes at partition loads: $loads"

source [file join [file dirname [info script]] .. common port_diodes.tcl]
