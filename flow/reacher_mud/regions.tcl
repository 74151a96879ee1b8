# Placement regions of reacher_mud

set block [ord::get_db_block]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_buffer {inst} {
    regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

# The register that drives a net, past any buffers, or nothing for a port or other logic.
proc driving_register {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        if {![is_buffer $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The registers that a net loads, past any buffers.
proc loaded_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            lappend found {*}[loaded_registers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc add_region {block name box insts} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "Region $name: [llength $insts] cells in [join [lmap value $box {format %.0f $value}] { }] um"
}

# Strip
set core [$block getCoreArea]
set core_south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set partitions {}
set strip_north 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mud_part"} {
        lappend partitions $inst
        set strip_north [expr {min($strip_north, [microns [[$inst getBBox] yMin]])}]
    }
}
set strip_north [expr {$strip_north - $::env(SRAM_KEEPOUT)}]
set boundary_south [expr {$strip_north - 40.0}]

# Boundary registers
# Every partition pin is registered at the top's end too. A register that serves the partitions of
# one column alone sits in a band along the strip's north edge under that column's pin field, so
# that the wire across the top, up to TopMetal1 for a north partition, has its cycle to itself.
# This holds the second burst_start register and the last sample stage under their partition.
set column_of {}
set field {}
foreach inst $partitions {
    set x [format %.2f [microns [[$inst getBBox] xMin]]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getBBox]
        dict set field $x west [expr {min([dict exists $field $x west] ? [dict get $field $x west] : 1e9, $x + [microns [$pin xMin]])}]
        dict set field $x east [expr {max([dict exists $field $x east] ? [dict get $field $x east] : -1e9, $x + [microns [$pin xMax]])}]
        if {[$iterm isInputSignal]} {
            set registers [driving_register [$iterm getNet]]
        } else {
            set registers [loaded_registers [$iterm getNet]]
        }
        foreach register $registers {
            dict lappend column_of [$register getName] $x
        }
    }
}
set boundary {}
set claimed {}
dict for {name columns} $column_of {
    if {[llength [lsort -unique $columns]] == 1} {
        dict lappend boundary [lindex $columns 0] [$block findInst $name]
        dict set claimed $name 1
    }
}
dict for {x registers} $boundary {
    add_region $block "boundary_[expr {round($x)}]" [list [expr {[dict get $field $x west] - 10}] $boundary_south \
        [expr {[dict get $field $x east] + 10}] $strip_north] $registers
}

# Units
# The registers and scheduler with the plan SRAM take the east end of the strip below that band,
# and the collector the stretch west of them. Each region is as wide as its cells need at the
# strip's mean density, counting the SRAM and its keep-out in the east one. The placer packs each
# region apart, so a sparser unit region would crowd the engine outside it. The distributor's first stage follows
# its pins in the west and its last stage is in the boundary band. The weight engine has no region:
# it fills the strip around the estimate SRAM, and at its size any fence there cost it timing.
proc unit_cells {block prefixes claimed} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $claimed $name] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach prefix $prefixes {
            if {[string match "$prefix.*" $name]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}

proc region_width {cells density macro_area height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {($macro_area + [cell_area $cells] / ($dbu * $dbu) / $density) / $height}
}

# Synthesis must name every cell after its unit, or a region would hold a unit's registers alone.
set cells 0
set unnamed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
        if {[regexp {^_\d+_$} [$inst getName]]} {
            incr unnamed
        }
    }
}
if {$unnamed > 0.5 * $cells} {
    error "$unnamed of $cells cells have no unit in their name: synthesize with the units kept and named"
}

# Mean density: the cells' area over the rows' area
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set strip_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        lappend strip_cells $inst
    }
}
set density [expr {[cell_area $strip_cells] / $row_area}]
puts "Strip density: [format %.1f [expr {100 * $density}]]% of the rows"

set unit_height [expr {$boundary_south - $core_south}]
set plan_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        set box [$inst getBBox]
        set plan_area [expr {([microns [$box dx]] + $::env(SRAM_KEEPOUT)) * ([microns [$box dy]] + $::env(SRAM_KEEPOUT))}]
    }
}

set cells [unit_cells $block {u_regs u_sched} $claimed]
set east_west [expr {$core_east - [region_width $cells $density $plan_area $unit_height]}]
add_region $block u_regs_u_sched [list $east_west $core_south $core_east $boundary_south] $cells

set cells [unit_cells $block u_collect $claimed]
set collect_west [expr {$east_west - [region_width $cells $density 0.0 $unit_height]}]
add_region $block u_collect [list $collect_west $core_south $east_west $boundary_south] $cells
