# SRAM banks and pin field of mud_part

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# SRAM banks
# Banks 0 and 1 lie along the north edge in R0 and banks 2 and 3 along the south edge in MX,
# flush with the west and east edges, so that all four pin rows face the central band.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "mud_part needs four SRAM banks, the netlist has [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set east [expr {$die_width - $sram_width}]
set north [expr {$die_height - $sram_height}]
# They reach past the core, which place_macro refuses, so they are placed in the database.
foreach name $srams location [list [list 0 $north] [list $east $north] {0 0} [list $east 0]] \
        orientation {R0 R0 MX MX} {
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
    $inst setPlacementStatus FIRM
}

# Pin field
# All 155 signal pins lie on the south edge between banks 2 and 3, west to east in the order of
# the neighbours in the top's strip, buses LSB first. Pins sit on Metal4 tracks.
set groups {
    smp_i smp_q smp_valid smp_block burst_start
    wgt_data wgt_addr wgt_valid wgt_ready
    clk rst_n test_mode scan_en scan_in scan_out
    sym_data sym_last sym_valid sym_ready
    reg_addr reg_wdata reg_write reg_rdata
}
set ordered {}
foreach group $groups {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
}
set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_count
    }
}
if {[llength $ordered] != $signal_count} {
    error "pin order names [llength $ordered] of $signal_count signal ports"
}

set track 0.48
set field_west [expr {$sram_width + $::env(SRAM_KEEPOUT)}]
set field_east [expr {$east - $::env(SRAM_KEEPOUT)}]
set pitch [expr {$track * floor(($field_east - $field_west) / [llength $ordered] / $track)}]
set centre [expr {($field_west + $field_east) / 2.0}]
set first [expr {$track * round(($centre - $pitch * ([llength $ordered] - 1) / 2.0) / $track)}]
set x $first
foreach name $ordered {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts "Pin field: [llength $ordered] pins from $first um at a pitch of $pitch um"
