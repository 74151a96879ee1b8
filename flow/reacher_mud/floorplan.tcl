# Partitions, SRAMs, channels and pins of reacher_mud

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc size_of {block inst_name} {
    set master [[$block findInst $inst_name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc on_grid {value step} {
    expr {$step * round($value / $step)}
}

# Partitions
# u_part0 and u_part1 form the south row and u_part2 and u_part3 the north row, all in R0 and
# flush with the core's north edge. The two columns are centred on the core, on the site grid,
# with the column channel between them.
set partitions [instances_of $block mud_part]
if {[llength $partitions] != 4} {
    error "reacher_mud needs four mud_part instances, the netlist has [llength $partitions]"
}
lassign [size_of $block [lindex $partitions 0]] part_width part_height
set column_channel $::env(COLUMN_CHANNEL)
if {$column_channel <= 0 || $column_channel > 40.0} {
    error "the column channel of $column_channel um lies outside 0 to 40 um"
}
set spare [expr {$core_east - $core_west - 2 * $part_width - $column_channel}]
if {$spare < 0} {
    error "the partitions and the column channel are [expr {-$spare}] um wider than the core"
}
set west_column [expr {$core_west + 0.48 * floor($spare / 2 / 0.48)}]
set east_column [expr {$west_column + $part_width + $column_channel}]
set north_row [expr {$core_north - $part_height}]
set south_row [expr {$north_row - $::env(ROW_CHANNEL) - $part_height}]
foreach name $partitions location [list [list $west_column $south_row] [list $east_column $south_row] \
        [list $west_column $north_row] [list $east_column $north_row]] {
    place_macro -macro_name $name -location $location -orientation R0 -exact
}

# Pin fields of the south partitions
# Each is the span of the partition's signal pins, which all lie on its south edge.
set field_west 1e9
set field_east -1e9
foreach mterm [[[$block findInst [lindex $partitions 0]] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set field_west [expr {min($field_west, [$box xMin] / double($dbu))}]
    set field_east [expr {max($field_east, [$box xMax] / double($dbu))}]
}
set pin_fields [list [list [expr {$west_column + $field_west}] [expr {$west_column + $field_east}]] \
    [list [expr {$east_column + $field_west}] [expr {$east_column + $field_east}]]]

# SRAMs
# Both lie in R0 against the south partitions' edge with their pins facing the strip, and the plan
# SRAM ends flush with the core's east edge. The estimate SRAM ends ESTIMATE_FIELD_GAP short of the
# east pin field. The weight engine fills about two thirds of the strip, and with the SRAM centred
# it lay on both sides of it, so that its own wires crowded the channel under the SRAM. West of
# the SRAM it lies in one piece, and the channel carries only the traffic between the two columns.
set estimate_ram [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set plan_ram [instances_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $estimate_ram] != 1 || [llength $plan_ram] != 1} {
    error "reacher_mud needs one estimate SRAM and one plan SRAM"
}
lassign [size_of $block $estimate_ram] estimate_width estimate_height
lassign [size_of $block $plan_ram] plan_width plan_height
set estimate_west [expr {0.48 * floor(([lindex $pin_fields 1 0] - $::env(ESTIMATE_FIELD_GAP) - $estimate_width) / 0.48)}]
set plan_west [on_grid [expr {$core_east - $plan_width}] 0.005]
# Abutted to the partition's own SRAMs, the corners broke Metal2 spacing and the well rules
# (M2.b, NW.b1), so both stop SRAM_PARTITION_GAP short of the south row.
set sram_top [expr {$south_row - $::env(SRAM_PARTITION_GAP)}]
place_macro -macro_name $estimate_ram -orientation R0 -exact \
    -location [list $estimate_west [expr {$sram_top - $estimate_height}]]
place_macro -macro_name $plan_ram -orientation R0 -exact \
    -location [list $plan_west [expr {$sram_top - $plan_height}]]
foreach sram [list $estimate_ram $plan_ram] {
    set box [[$block findInst $sram] getBBox]
    foreach field $pin_fields {
        if {[$box xMax] / double($dbu) > [lindex $field 0] - $::env(SRAM_KEEPOUT) &&
                [$box xMin] / double($dbu) < [lindex $field 1] + $::env(SRAM_KEEPOUT)} {
            error "$sram overlaps a partition's pin field"
        }
    }
}

# Channels
# The channels between the partitions stay free of cells and of the top's rails, for the wires
# that jog onto the north partitions' pins and for the overflow of the TopMetal1 bands. Every row
# above the strip goes, since the rest of those rows would lie under the partitions.
set strip_north [expr {round($south_row * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_north} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Rows: $removed removed above the strip"

# Pins
# Every pin lies on the south edge, west to east in the order of the neighbouring blocks, each bus
# LSB first. Each interface takes the stretch of edge under the units that serve it: sub-bands
# in the west, channel estimates under the estimate SRAM, clock and core reset east of it, soft
# symbols up to the east pin field, then AXI4-Lite and test in the east.
set estimate_east [expr {$estimate_west + $estimate_width}]
set east_field_end [lindex $pin_fields 1 1]
set groups [list \
    {sb0_i sb0_q sb0_valid sb0_block sb1_i sb1_q sb1_valid sb1_block
     sb2_i sb2_q sb2_valid sb2_block sb3_i sb3_q sb3_valid sb3_block} \
        [expr {$core_west + 20}] [expr {$estimate_west - 20}] \
    {ce_data ce_last ce_valid ce_ready} $estimate_west $estimate_east \
    {clk rst_n} [expr {$estimate_east + 20}] [expr {$estimate_east + 40}] \
    {so_data so_band so_last so_valid so_ready} [expr {$estimate_east + 60}] $east_field_end \
    {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
     s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
     s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready s_axi_aresetn s_axi_phase} \
        [expr {$east_field_end + 20}] [expr {$core_east - 180}] \
    {test_mode scan_en scan_in scan_out} [expr {$core_east - 160}] [expr {$core_east - 20}]]

set track 0.48
set placed 0
set previous -1
foreach {names west east} $groups {
    set ordered {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    if {$west <= $previous} {
        error "pin group [lindex $names 0] starts at $west um, west of the group before it"
    }
    set pitch [expr {[llength $ordered] > 1 ? $track * floor(($east - $west) / ([llength $ordered] - 1) / $track) : 0}]
    set x [on_grid $west $track]
    foreach name $ordered {
        place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr placed
    }
    set previous [expr {$x - $pitch}]
    puts "Pins: [llength $ordered] of [lindex $names 0] to [lindex $names end] from [on_grid $west $track] um at a pitch of $pitch um"
}

set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_count
    }
}
if {$placed != $signal_count} {
    error "the pin order names $placed of $signal_count signal ports"
}
