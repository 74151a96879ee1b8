# Capacitance of the heavy nets of a routed DEF in several extractions, with their slew
# CORR_SPEFS pairs a label with each SPEF, the first being the one that times the design.
# CORR_NETS names further nets by a pin on them, such as a register's Q.
proc fail {text} {
    puts "Net correlation: FAIL ($text)"
    exit 1
}

foreach name {CORR_LEFS CORR_DEF CORR_LIBS CORR_SDC CORR_SPEFS CORR_LIMIT CORR_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {[llength $::env(CORR_SPEFS)] % 2} {
    fail "CORR_SPEFS must pair every label with a file"
}
foreach file [concat $::env(CORR_LEFS) $::env(CORR_DEF) $::env(CORR_LIBS) $::env(CORR_SDC)] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

# Wire capacitance of every net of one SPEF, in fF
proc spef_capacitance {path} {
    if {![file readable $path]} {
        fail "no file $path"
    }
    set channel [open $path]
    set unit ""
    set names [dict create]
    set result [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
            continue
        }
        if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net value]} {
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            dict set result [string map {\\ {}} $net] [expr {$value * $unit * 1000.0}]
        }
    }
    close $channel
    if {$unit eq ""} {
        fail "no capacitance unit in $path"
    }
    return $result
}

set labels {}
foreach {label path} $::env(CORR_SPEFS) {
    lappend labels $label
    set capacitance($label) [spef_capacitance $path]
}
set reference [lindex $labels 0]

# Timing on the first SPEF
foreach lef $::env(CORR_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
}
read_def $::env(CORR_DEF)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
read_spef [lindex $::env(CORR_SPEFS) 1]

proc net_load {net} {
    expr {[[get_nets $net] capacitance [sta::cmd_scene] max] * 1e15}
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc net_driver {net} {
    set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$pins eq ""} {
        return [get_full_name [lindex [get_ports -quiet -of_objects [get_nets $net]] 0]]
    }
    get_full_name [lindex $pins 0]
}

# Nets over the limit, by total load at the timing corner
# Only nets whose wires alone hold a third of the limit are timed, to keep this short.
set limit $::env(CORR_LIMIT)
set heavy {}
dict for {net wire} $capacitance($reference) {
    if {$wire < $limit / 3.0 || [get_nets -quiet $net] eq ""} {
        continue
    }
    set load [net_load $net]
    if {$load > $limit} {
        lappend heavy [list $net $load]
    }
}
set heavy [lsort -real -decreasing -index 1 $heavy]

set named {}
if {[info exists ::env(CORR_NETS)]} {
    foreach pin $::env(CORR_NETS) {
        set found [get_pins -quiet $pin]
        if {$found eq ""} {
            fail "no pin $pin"
        }
        lappend named [get_full_name [get_nets -of_objects $found]]
    }
}

set channel [open $::env(CORR_OUT) w]
puts $channel "# Nets of [file tail $::env(CORR_DEF)] over $limit fF of load at the timing corner ($reference)"
puts $channel "# Wire capacitance (fF) in each extraction, the timer's load (wires and pins, fF) and the worst slew on the net (ns)"
puts $channel [format "%-44s %-48s %s %9s %7s" net driver [join [lmap label $labels {format %9s $label}]] load slew]
set listed [dict create]
foreach net [concat $named [lmap entry $heavy {lindex $entry 0}]] {
    dict set listed $net 1
}
foreach net [dict keys $listed] {
    set values {}
    foreach label $labels {
        if {[dict exists $capacitance($label) $net]} {
            lappend values [format %9.1f [dict get $capacitance($label) $net]]
        } else {
            lappend values [format %9s -]
        }
    }
    puts $channel [format "%-44s %-48s %s %9.1f %7.3f" $net [net_driver $net] [join $values] [net_load $net] [net_slew $net]]
}
close $channel
puts "Net correlation: [llength $heavy] nets over $limit fF, written to $::env(CORR_OUT)"
