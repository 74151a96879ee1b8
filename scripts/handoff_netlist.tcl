# Hand-off netlists of one routed level: one for timing and one for LVS
proc fail {text} {
    puts "Hand-off netlist: FAIL ($text)"
    exit 1
}

foreach name {HANDOFF_DB HANDOFF_NETLIST HANDOFF_LVS_NETLIST} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(HANDOFF_DB)]} {
    fail "no database $::env(HANDOFF_DB)"
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Cells without a signal pin
# Fill cells join only the supplies. Every other instance, antenna diodes included, stays in the
# timing netlist, so that it names every instance and pin that the parasitics name.
set supply_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend supply_only [$master getName]
        }
    }
}
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set removed 0
foreach master $supply_only {
    if {[dict exists $counts $master]} {
        incr removed [dict get $counts $master]
    }
}

file mkdir [file dirname $::env(HANDOFF_NETLIST)] [file dirname $::env(HANDOFF_LVS_NETLIST)]
write_verilog -remove_cells $supply_only $::env(HANDOFF_NETLIST)
puts "Hand-off netlist: [file tail $::env(HANDOFF_NETLIST)], [expr {[llength [$block getInsts]] - $removed}] instances, $removed fill instances left out"

# LVS netlist
# Every instance with its supply pins, fill cells included, as the GDS places them
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
puts "Hand-off netlist: [file tail $::env(HANDOFF_LVS_NETLIST)], [llength [$block getInsts]] instances with supplies"
