# Timing view of one corner, with the abstract and the clock insertion delay
# Each corner is written in a session of its own: with several corners loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Parasitics
# Resistance comes from the technology LEF, vias included, and the slow view takes 12% more wire
# capacitance than the rules' nominal and the fast view 12% less, as sign-off extracts them.
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES) -lef_res
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(VIEW_RC_SCALE) PF" text] != 1} {
    error "no capacitance unit of 1 pF in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef

# Clock insertion delay at the registers, for the top's tree
set insertion [mean_clock_arrival clk]
set report [open [file rootname $::env(VIEW_LIB)].clock.txt w]
puts $report "corner $::env(VIEW_CORNER)"
puts $report "mean_clock_arrival_ns [format %.4f $insertion]"
close $report
puts "Clock insertion delay ($::env(VIEW_CORNER)): [format %.3f $insertion] ns"
report_clock_latency -clock clk

# Views
# The model counts from the clock port, so the source latency of the constraints stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Open layer
# The partition's bloated obstruction on TopMetal1 would close the top's corridors over it.
# Signals stop at Metal5 there, and the grid's TopMetal1 stripes stand in the LEF as supply pins,
# so the top's router keeps off them without it.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" && [info exists ::env(VIEW_OPEN_LAYER)]} {
    set channel [open $::env(VIEW_LEF)]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set in_obs 0
    set skip 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq $::env(VIEW_OPEN_LAYER)}]
            if {$skip} {
                incr dropped
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    if {$dropped != 1} {
        error "expected one $::env(VIEW_OPEN_LAYER) obstruction in $::env(VIEW_LEF), found $dropped"
    }
    set channel [open $::env(VIEW_LEF) w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
