# Antenna diodes at the input pins
# The top sees this partition through an abstract without antenna values, so a long top wire into
# one of our inputs could break the antenna rule unseen at either level. Each input net therefore
# gets a diode beside its pin here, before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name "port_diode_[string map {[ _ ] {}} [$bterm getName]]"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    set pin [$bterm getBBox]
    $inst setLocation [$pin xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    incr added
}
puts "Port diodes: $added"

global_connect
detailed_placement
check_placement -verbose
