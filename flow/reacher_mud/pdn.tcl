# Power grid of reacher_mud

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
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Top grid
# TopMetal2 runs east to west over the whole die and is the top's supply pin layer. The strip's
# rails reach it through Metal4 stripes, and the partitions' own TopMetal1 stripes join its
# stripes over each partition. A ring joins all of them at the die's west and east ends. Beyond
# the ring and the SRAMs, TopMetal1 carries no supply in the top, so that its tracks stay free for
# the wires that cross the south partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with GROUND
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set m4_width 1.8
set m4_pitch 50.4
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $m4_pitch -offset 12.0 \
    -spacing [expr {$m4_pitch / 2 - $m4_width}]
set tm2_width 6.0
set tm2_pitch [expr {10 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 4.0 \
    -spacing [expr {$tm2_pitch / 2 - $tm2_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
# A full via stack from a Metal4 stripe to a TopMetal2 stripe leaves a 6 um pad on Metal5, which
# closes 14 of the strip's Metal5 tracks at every crossing. Two rows of cuts carry the strip's
# current with ease and leave those tracks to the east-west traffic under the estimate SRAM.
add_pdn_connect -grid core -layers {Metal4 TopMetal2} -max_rows 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# The partitions bring their supplies up as TopMetal1 stripes. The top's TopMetal2 stripes cross
# them, and the vias between the two are all that this grid adds. Its halo keeps the strip's rails
# and Metal4 stripes back from the partitions' pin rows by the same keep-out as the rows.
define_pdn_grid -name partition -macro -cells mud_part -voltage_domains CORE -grid_over_boundary \
    -halo $::env(SRAM_KEEPOUT)
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM grid
# Each SRAM has its supplies on upright Metal4 pins over its full height. Metal5 stripes cross
# them, and TopMetal1 stripes over the SRAM carry them up to the TopMetal2 stripes, which the
# Metal5 stripes would meet only where the two pitches happen to line up.
set m5_width 1.8
set m5_pitch [expr {8 * $row_height}]
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary -halo $::env(SRAM_KEEPOUT)
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$row_height - $m5_width / 2}] \
    -spacing [expr {3 * $row_height - $m5_width}]
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 10.0 -spacing 21.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
