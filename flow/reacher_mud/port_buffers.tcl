# Input port buffers at their pins
# Global placement puts each input's port buffer next to the logic it feeds, up to 1.7 mm from the
# pin (release 1.1: scan_in[0] at 1,663 um, 183 of 257 inputs beyond 100 um). The port net is then a
# long wire ahead of the first cell, up to 0.42 pF, which the top's timing view lumps into one pin
# capacitance: the chip sees a heavy input, and the view read the scan inputs' hold 0.032 to 0.040 ns
# better than flat timing. Each buffer therefore moves to the core edge beside its pin, so that the
# port net is a short stub and the long wire lies behind a driver inside the block, where the view
# and repair see it. The legalizer then spreads the buffers over the rows next to the pin field.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Inputs with several loads
# Inputs under case analysis (test_mode) get no port buffer from synthesis or the flow, and their
# net ran 1.2 mm to its loads in release 1.2. Each gets a buffer of its own here, which the loop
# below puts at the pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inserted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
            || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[llength [port_loads [$bterm getNet]]] > 1} {
        set box [$bterm getBBox]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                [expr {[$core yMin] / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name port_buffer -net_name port_buffer_net
        incr inserted
    }
}

set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [port_loads $net]
    if {[llength $loads] == 0} {
        continue
    }
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$buffer getMaster] getName]]} {
        lappend unbuffered [$bterm getName]
        continue
    }
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr moved
}
puts "Port buffers: $inserted inserted, $moved input buffers moved to their pins; inputs without a single port buffer:\
    [expr {[llength $unbuffered] ? [join $unbuffered {, }] : {none}}]"
