# Clock gates cloned by location
# Synthesis gives each enable one gate for up to eight registers, wherever placement puts them. A
# gate whose registers lie far apart gets a long gated branch of its own and clocks them late, so
# its registers are split into clusters by position and each cluster gets a copy of the gate at its
# centre. A copy costs about as much as two registers' clock pins, so every copy serves at least
# two registers and a register left alone joins the nearest cluster.
global gate_span

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# In release 1.2 the gates whose registers spanned at most 300 um (width plus height) clocked them
# within 0.13 ns of the ungated registers, and every wider one came 0.15 to 0.53 ns late.
set gate_span [expr {300 * $dbu}]

proc cluster_box {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc cluster_span {points} {
    lassign [cluster_box $points] x0 y0 x1 y1
    expr {($x1 - $x0) + ($y1 - $y0)}
}

proc cluster_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc centre_distance {first second} {
    lassign [cluster_centre $first] x0 y0
    lassign [cluster_centre $second] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Clusters of one gate's registers: the closest pair of clusters is joined while the joined
# cluster spans at most gate_span, then each register left alone joins its nearest cluster.
proc register_clusters {points} {
    set clusters [lmap point $points {list $point}]
    while {[llength $clusters] > 1} {
        set best {}
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
                set span [cluster_span [concat [lindex $clusters $i] [lindex $clusters $j]]]
                if {$span <= $::gate_span && ($best eq "" || $span < [lindex $best 0])} {
                    set best [list $span $i $j]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best span i j
        set joined [concat [lindex $clusters $i] [lindex $clusters $j]]
        set clusters [lreplace [lreplace $clusters $j $j] $i $i $joined]
    }
    while {[llength $clusters] > 1} {
        set sizes [lmap cluster $clusters {llength $cluster}]
        set alone [lsearch -exact $sizes 1]
        if {$alone < 0} {
            break
        }

        # A register left alone joins the nearest cluster of two or more, or the nearest other
        # register while there is no such cluster yet
        set nearest {}
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
                if {[tcl::mathfunc::max {*}$sizes] > 1 && ($i != $alone || [lindex $sizes $j] < 2)
                        && ($j != $alone || [lindex $sizes $i] < 2)} {
                    continue
                }
                set distance [centre_distance [lindex $clusters $i] [lindex $clusters $j]]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $i $j]
                }
            }
        }
        lassign $nearest distance i j
        set joined [concat [lindex $clusters $i] [lindex $clusters $j]]
        set clusters [lreplace [lreplace $clusters $j $j] $i $i $joined]
    }
    return $clusters
}

# Gates that clock registers alone, at most eight, and lie far apart
set wide_gates {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set points {}
    set registers_only 1
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![[$load getMaster] isSequential] || [$load findITerm GCLK] ne "NULL"} {
            set registers_only 0
            break
        }
        set box [$load getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$registers_only && [llength $points] >= 2 && [llength $points] <= 8 && [cluster_span $points] > $gate_span} {
        lappend wide_gates [list $inst $points]
    }
}

# Copies
# The gate itself serves the first cluster, and each copy takes the gate's clock, enable and test
# enable with a gated net of its own. Each cell goes to the middle of its cluster's bounding box,
# which keeps its longest wire, and with it the branch's latency, short where a register that was
# left alone widened the cluster.
set rows {}
set copies 0
foreach entry $wide_gates {
    lassign $entry gate points
    set clusters [register_clusters $points]
    set gated_net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach cluster $clusters {
        lassign [cluster_box $cluster] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
            $net setSigType [$gated_net getSigType]
            [$cell findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        $cell setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
        $cell setPlacementStatus PLACED
        lappend rows [format "%-34s %-42s %5d %9.1f %9.1f %7.1f" [$gate getName] [$cell getName] [llength $cluster] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]]
        incr index
    }
}

puts "Gate clones: [llength $wide_gates] gates with registers over [expr {$gate_span / $dbu}] um apart, $copies copies"
puts [format "Gate clones: %-34s %-42s %5s %9s %9s %7s" gate cell sinks "x (um)" "y (um)" "span"]
foreach row $rows {
    puts "Gate clones: $row"
}
