# Supply connections after the power grid
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/2_supply.rpt w]

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $report "unconnected_supply [$inst getName] [[$iterm getMTerm] getName]"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt} message]} {
        puts $report "grid $net fail [string map {"\n" " "} $message]"
    } else {
        puts $report "grid $net pass"
    }
}
close $report
