# Output port drivers
# The top's wires from a north partition's pins run about 830 um over the south partition, some
# 340 fF, while a small port buffer or a hold delay cell allows 300 fF. Every output port is
# therefore driven by an sg13g2_buf_8 (2.4 pF), kept from resizing and removal, so that hold repair
# puts its delay cells ahead of it.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_8]

set swapped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    # The scan outputs run at the shift clock alone, and stitching rewires them.
    if {[string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "output [$bterm getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "output [$bterm getName] is driven by [[$driver getMaster] getName], not by a port buffer"
    }
    if {[$driver getMaster] ne $strong} {
        $driver swapMaster $strong
        incr swapped
    }
    $driver setDoNotTouch 1
}
puts "Port drivers: $swapped swapped to [$strong getName]"
