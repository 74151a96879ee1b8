# Burst start wires in their column's band
# Each partition's burst_start comes from a register under its column's pin field, and the wire runs
# straight up through the 600 um band over the south partition. Timing-driven global placement can
# add an inverter pair on that wire and leave one of them far from both ends (an sg13g2_inv_1 at
# x = 243 um on u_part2's wire, the band being 749 to 1,349 um), which lengthens the cycle's one
# critical wire. Every buffer and inverter on the wire that lies outside the band, or within 20 um
# of its edge, moves to below the partition's burst_start pin, at the height where it lies, and the
# legalizer takes it from there.
set block [ord::get_db_block]

proc pin_field {inst} {
    set west 1e12
    set east -1e12
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
    }
    list $west $east
}

set dbu [$block getDefUnits]
set moved 0
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set column [$block findInst [expr {$name in {u_part0 u_part2} ? "u_part0" : "u_part1"}]]
    lassign [pin_field $column] west east
    set band_west [expr {($west + $east) / 2 - 300 * $dbu}]
    set band_east [expr {($west + $east) / 2 + 300 * $dbu}]
    set pin [[[$block findInst $name] findITerm burst_start] getBBox]
    set target [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set margin [expr {20 * $dbu}]
    set net [[[$block findInst $name] findITerm burst_start] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
            break
        }
        set width [[$driver getMaster] getWidth]
        lassign [$driver getLocation] x y
        if {$x < $band_west + $margin || $x + $width > $band_east - $margin} {
            $driver setLocation [expr {$target - $width / 2}] $y
            incr moved
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "Burst start wires: $moved buffers or inverters moved into their column's band"
