# Read-data registers at their banks' pin rows
# Each bank's port A and port B outputs feed the registers read_data_a and read_data_b of the
# bank's 32 bits. Global placement draws these registers towards the crossbar and multipliers that
# they feed, so the SRAM's output pin drove the long wire through the band, with a weak edge at the
# register's D pin (the partition's worst setup path of release 1.2, from B_DOUT through a
# repair buffer to read_data_b). Each register is moved next to the pin that drives it, in the
# first rows outside the bank's keep-out, so that the long wire comes after the register. Port A's
# registers take the nearer row and port B's the next. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(SRAM_KEEPOUT) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]

proc read_register_of {net} {
    # The register whose D pin the net drives, directly or through the buffers that timing-driven
    # placement may have put on the pin's net, followed by those buffers and inverters
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [regexp {^read_data_[ab]\\?\[} [$inst getName]]} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} {
                    continue
                }
                set path [read_register_of [$output getNet]]
                if {$path ne ""} {
                    return [concat $path [list $inst]]
                }
            }
        }
    }
    return ""
}

set moved 0
set buffers 0
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    incr banks
    set box [$inst getBBox]
    # A bank in R0 lies on the north edge with its pins at its south edge; one in MX on the south
    # edge with its pins at its north edge.
    set north_bank [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^([AB])_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> port bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set path [read_register_of $net]
        set register [lindex $path 0]
        if {$register eq ""} {
            set loads [lmap load [$net getITerms] {
                format "%s/%s (%s)" [[$load getInst] getName] [[$load getMTerm] getName] [[[$load getInst] getMaster] getName]
            }]
            error "[$inst getName]/[[$iterm getMTerm] getName] drives no read-data register: [join $loads {, }]"
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
        set row [expr {$port eq "A" ? 0 : 1}]
        if {$north_bank} {
            set y [expr {[$box yMin] - $keepout - ($row + 1) * $row_height}]
        } else {
            set y [expr {[$box yMax] + $keepout + $row * $row_height}]
        }
        foreach cell $path {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr moved
        incr buffers [expr {[llength $path] - 1}]
    }
}
if {$banks != 4 || $moved != 256} {
    error "read-data registers: $moved moved at $banks banks, not 256 at 4"
}
puts "Read-data registers: $moved placed at their banks' pin rows, with $buffers buffers and inverters between pin and register"
