# Scan flip-flops in place of the plain ones
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Each register becomes the scan flip-flop of the same function and drive, with its scan enable
# on scan_en. The instance is made anew under its own name, because the scan twin has two more
# pins. The scan inputs stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Test enables of the clock gates that synthesis inferred
# Synthesis ties each inferred gate's SCE low. On scan_en the gate stays open while the chains
# shift, as the gates of mud_clock_gate do. A tie cell that is left without a load goes.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set joined 0
set ties {}
foreach inst $gates {
    set test_enable [$inst findITerm SCE]
    set tied [$test_enable getNet]
    if {$tied eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$tied ne "NULL" && $tied ni $ties} {
        lappend ties $tied
    }
}
# Synthesis drives the ties through buffers, so each net left without a load loses its driver, and
# so on back to the tie cell.
foreach tied $ties {
    set net $tied
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^sg13g2_(tie|buf_|inv_)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}
puts "Scan swap: $joined clock gates joined to scan_en"

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "$left registers kept their plain flip-flop"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has its test enable off scan_en"
    }
}
puts "Scan swap: $swapped flip-flops"
