# Power grid of mud_part

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 stripes cross the whole partition, the SRAMs included, in the middle of every second
# row and the two nets in turn. A stripe over a rail would block that rail's via stack up to
# TopMetal1, and inside the band they carry all of the current sideways to TopMetal1.
set m5_width 1.8
set m5_pitch [expr {4 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {0.5 * $row_height}] -spacing [expr {$m5_pitch / 2 - $m5_width}]

# TopMetal1 stripes stay out of a band 600 um wide centred on the pin field, which the top
# keeps for the wires that cross this partition to the one north of it.
set band_west [expr {$core_width / 2 - 300.0}]
set tm1_width 4.0
set tm1_pitch 75.6
set tm1_offset 10.0
# The offset places a stripe's centre line, and the east sets mirror the west ones.
set tm1_sets [expr {int(($band_west - $tm1_offset - $tm1_pitch / 2 - $tm1_width / 2) / $tm1_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset $tm1_offset -number_of_straps $tm1_sets
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$core_width - $tm1_offset - ($tm1_sets - 1) * $tm1_pitch - $tm1_pitch / 2}] \
    -number_of_straps $tm1_sets

# Metal4 straps
# Inside the band the rows reach no TopMetal1 stripe, so narrow Metal4 straps take their rails
# up to the Metal5 stripes. The straps cover the whole partition, every 12.6 um with the two nets
# in turn, because the two-cut vias onto the rails also set the drop in the busy rows outside
# the band. In the pin field, which lies on Metal4 as well, each strap runs midway between two
# pins.
set pins {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == 0} {
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set pins [lsort -real $pins]
set gaps [lmap west [lrange $pins 0 end-1] east [lrange $pins 1 end] {expr {($west + $east) / 2}}]
set m4_width 1.0
set m4_step 12.6
set nets {VSS VDD}
set count 0
set core_east [expr {$core_west + $core_width}]
for {set x [expr {$core_west + $m4_step / 2}]} {$x < $core_east - $m4_width} {set x [expr {$x + $m4_step}]} {
    set centre $x
    if {$x > [lindex $pins 0] && $x < [lindex $pins end]} {
        set centre [lindex [lsort -real -index 1 [lmap gap $gaps {list $gap [expr {abs($gap - $x)}]}]] 0 0]
    }
    add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $core_width \
        -offset [expr {$centre - $core_west}] -number_of_straps 1 -nets [lindex $nets [expr {$count % 2}]]
    incr count
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs bring their supplies up on Metal4 across their full height, and the Metal5 stripes
# cross them there.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
