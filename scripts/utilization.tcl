# Utilization: standard-cell area at the start of placement, without
# fill, taps or decap, over the core area less the SRAM area
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master getType] eq "BLOCK"} {
        # An SRAM flush with the die's edge reaches past the core, so only its part inside counts.
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set macro_area [expr {$macro_area + max(0, $width) * max(0, $height) / $square}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        continue
    } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } else {
        error "[$inst getName] has master type [$master getType], which the count does not know"
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
if {$core_area <= $macro_area} {
    error "core area $core_area um2 holds no room beside $macro_area um2 of SRAM"
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set report [open $::env(UTIL_REPORT) w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "sram_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f $utilization]"
close $report
puts "Utilization: [format %.2f $utilization]% ($cells cells, [format %.0f $cell_area] um2 over [format %.0f [expr {$core_area - $macro_area}]] um2)"
