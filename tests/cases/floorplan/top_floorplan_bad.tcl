# Faults for the top floorplan check: two sub-band pins swapped, the column channel widened to
# 49.84 um, and the plan SRAM turned to face north. The check must report all three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_x {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}
set first [pin_x $block {sb0_i[0]}]
set second [pin_x $block {sb0_i[1]}]
place_pin -pin_name {sb0_i[0]} -layer Metal4 -location [list $second 0] -force_to_die_boundary
place_pin -pin_name {sb0_i[1]} -layer Metal4 -location [list $first 0] -force_to_die_boundary

set partition [$block findInst u_part1]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation [expr {$x + 10 * $dbu}] $y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}
