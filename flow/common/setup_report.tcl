# Constraint, macro and supply reports after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Constraints
check_setup -verbose > $reports/3_3_check_setup.rpt

# Macros and supplies
set report [open $reports/3_3_layout.rpt w]
set die [$block getDieArea]
puts $report "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $report "grid [[[ord::get_db] getTech] getManufacturingGrid]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $report "unconnected_supply [$inst getName] [[$iterm getMTerm] getName]"
        }
    }
}
close $report
