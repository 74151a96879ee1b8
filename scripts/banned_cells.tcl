# Cells banned by the kit update, their replacements and the room around them
# Usage: tclsh scripts/banned_cells.tcl LEVEL DEF REPORT LEF...

if {[llength $argv] < 4} {
    puts stderr "usage: banned_cells.tcl LEVEL DEF REPORT LEF..."
    exit 1
}
lassign $argv level def_path report_path
set lef_paths [lrange $argv 3 end]

# Planned replacements
# Each delay cell becomes a chain of sg13g2_buf_2 with about its delay at the fast corner and a light
# load (buf_2 0.040 ns, dlygate4sd1 0.079, sd2 0.116, sd3 0.240), because hold is fixed there.
set replacements {
    sg13g2_buf_1 {sg13g2_buf_2 1}
    sg13g2_inv_1 {sg13g2_inv_2 1}
    sg13g2_dlygate4sd1_1 {sg13g2_buf_2 2}
    sg13g2_dlygate4sd2_1 {sg13g2_buf_2 3}
    sg13g2_dlygate4sd3_1 {sg13g2_buf_2 6}
}

# Macro and site sizes
foreach path $lef_paths {
    set channel [open $path]
    set object ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO" || ($keyword eq "SITE" && [lindex $words end] ne ";")} {
            set object [lindex $words 1]
        } elseif {$keyword eq "END" && [lindex $words 1] eq $object} {
            set object ""
        } elseif {$object ne "" && $keyword eq "CLASS" && ![info exists class($object)]} {
            set class($object) [string trimright [join [lrange $words 1 end]] " ;"]
        } elseif {$object ne "" && $keyword eq "SIZE" && ![info exists size($object)]} {
            set size($object) [list [lindex $words 1] [lindex $words 3]]
        }
    }
    close $channel
}
foreach {master plan} $replacements {
    foreach name [list $master [lindex $plan 0]] {
        if {![info exists size($name)]} {
            error "no size for $name in the LEF files"
        }
    }
}

# Rows, components and placement blockages
# Statements are gathered up to their semicolon. The nets are never needed, so reading stops there.
set channel [open $def_path]
set design ""
set dbu ""
set section ""
set statement {}
set rows {}
set components {}
set blockages {}
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    if {$statement eq {} && $section eq "" && $words eq "PROPERTYDEFINITIONS"} {
        set section PROPERTYDEFINITIONS
        continue
    }
    if {$statement eq {} && [lindex $words 0] eq "END" && $section ne ""} {
        if {[lindex $words 1] ne $section} {
            error "$def_path: END [lindex $words 1] inside $section"
        }
        set section ""
        continue
    }
    lappend statement {*}$words
    if {[lindex $words end] ne ";"} {
        continue
    }
    set keyword [lindex $statement 0]
    if {$section eq "" && $keyword in {SPECIALNETS NETS}} {
        break
    } elseif {$section eq "" && $keyword eq "DESIGN"} {
        set design [lindex $statement 1]
    } elseif {$section eq "" && $keyword eq "UNITS"} {
        set dbu [lindex $statement 3]
    } elseif {$section eq "" && $keyword eq "ROW"} {
        lappend rows [lrange $statement 2 end-1]
    } elseif {$section eq "" && [string match {*S} $keyword] && [string is integer -strict [lindex $statement 1]]} {
        set section $keyword
        set expected($keyword) [lindex $statement 1]
    } elseif {$section eq "COMPONENTS"} {
        lappend components $statement
    } elseif {$section eq "BLOCKAGES" && [lindex $statement 1] eq "PLACEMENT"} {
        lappend blockages $statement
    }
    set statement {}
}
close $channel
if {$design ne $level} {
    error "$def_path holds design \"$design\", not $level"
}
if {$dbu eq "" || [llength $rows] == 0 || [llength $components] == 0} {
    error "$def_path has no units, rows or components"
}
if {[llength $components] != $expected(COMPONENTS) || $section ne ""} {
    error "$def_path ends inside $section or holds [llength $components] of $expected(COMPONENTS) components"
}

# Obstacles and cells
# A row site is free unless a macro, a partition or a hard placement blockage covers any of it.
set obstacles {}
foreach blockage $blockages {
    if {"SOFT" in $blockage} {
        continue
    }
    foreach index [lsearch -all $blockage RECT] {
        lassign [lrange $blockage $index+1 $index+8] - x0 y0 - - x1 y1
        lappend obstacles [list [expr {min($x0, $x1) / double($dbu)}] [expr {min($y0, $y1) / double($dbu)}] \
            [expr {max($x0, $x1) / double($dbu)}] [expr {max($y0, $y1) / double($dbu)}]]
    }
}

set instances {}
foreach component $components {
    lassign $component - name master
    if {![info exists class($master)]} {
        error "no LEF class for $master ($name)"
    }
    set index [lsearch -regexp $component {^(PLACED|FIXED|COVER)$}]
    if {$index < 0} {
        error "$name is not placed"
    }
    lassign [lrange $component $index+1 $index+5] - x y - orient
    lassign $size($master) width height
    if {$orient in {E W FE FW}} {
        lassign [list $width $height] height width
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$class($master) eq "BLOCK"} {
        lappend obstacles $box
    } elseif {![regexp {^CORE (SPACER|WELLTAP)$|^ENDCAP} $class($master)]} {
        lappend instances [list $name $master $box]
    }
}

# Rows and the core, which is their bounding box
set core [list Inf Inf -Inf -Inf]
set row_boxes {}
foreach row $rows {
    lassign $row site x y - - across - down - step_x step_y
    if {$down != 1} {
        error "row at ($x $y) is a column of sites, which the count does not handle"
    }
    if {![info exists size($site)]} {
        error "no size for site $site in the LEF files"
    }
    if {$across == 1} {
        set step_x 0
    }
    lassign $size($site) site_width site_height
    set x0 [expr {$x / double($dbu)}]
    set y0 [expr {$y / double($dbu)}]
    set box [list $x0 $y0 [expr {$x0 + ($across - 1) * $step_x / double($dbu) + $site_width}] \
        [expr {$y0 + $site_height}]]
    lappend row_boxes $box
    set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
        [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
}

# Bins of 20 um by five rows, counted from the core's lower left corner
# Bins are cut along row edges, so that no cell or row is split between two bins in height.
set bin_width 20.0
set bin_height [expr {5 * $site_height}]
lassign $core core_x0 core_y0 core_x1 core_y1

proc add_box {bins_name box {scale 1.0}} {
    global bin_width bin_height core_x0 core_y0
    upvar $bins_name bins
    lassign $box x0 y0 x1 y1
    for {set i [expr {int(floor(($x0 - $core_x0) / $bin_width))}]} {$core_x0 + $i * $bin_width < $x1} {incr i} {
        set dx [expr {min($x1, $core_x0 + ($i + 1) * $bin_width) - max($x0, $core_x0 + $i * $bin_width)}]
        for {set j [expr {int(floor(($y0 - $core_y0) / $bin_height))}]} {$core_y0 + $j * $bin_height < $y1} {incr j} {
            set dy [expr {min($y1, $core_y0 + ($j + 1) * $bin_height) - max($y0, $core_y0 + $j * $bin_height)}]
            if {$dx > 1e-6 && $dy > 1e-6} {
                set area [expr {$dx * $dy * $scale}]
                if {[info exists bins($i,$j)]} {
                    set bins($i,$j) [expr {$bins($i,$j) + $area}]
                } else {
                    set bins($i,$j) $area
                }
            }
        }
    }
}

set row_area 0.0
foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set cuts {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0} {
            lappend cuts [list $ox0 $ox1]
        }
    }
    set start $x0
    foreach cut [concat [lsort -real -index 0 $cuts] [list [list $x1 $x1]]] {
        lassign $cut cut0 cut1
        if {$cut0 > $start} {
            set segment [list $start $y0 [expr {min($cut0, $x1)}] $y1]
            add_box free $segment
            set row_area [expr {$row_area + ([lindex $segment 2] - $start) * ($y1 - $y0)}]
        }
        set start [expr {max($start, $cut1)}]
    }
}

# Cell area and the banned cells' bins
set cell_area 0.0
array set banned_count {}
set added_width 0.0
set chain_buffers 0
foreach instance $instances {
    lassign $instance name master box
    lassign $box x0 y0 x1 y1
    add_box used $box
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    if {![dict exists $replacements $master]} {
        continue
    }
    incr banned_count($master)
    lassign [dict get $replacements $master] target copies
    set extra [expr {$copies * [lindex $size($target) 0] - [lindex $size($master) 0]}]
    set added_width [expr {$added_width + $extra}]
    incr chain_buffers [expr {$copies - 1}]
    add_box added $box [expr {$extra / ($x1 - $x0)}]
}
set added_area [expr {$added_width * $site_height}]

set before {}
set after {}
set full_before 0
set full_after 0
foreach bin [array names added] {
    if {![info exists free($bin)] || $free($bin) <= 0} {
        error "a banned cell sits in bin $bin, which has no free row"
    }
    lappend before [expr {100.0 * $used($bin) / $free($bin)}]
    lappend after [expr {100.0 * ($used($bin) + $added($bin)) / $free($bin)}]
    if {[lindex $before end] > 100.0 + 1e-6} {
        incr full_before
    }
    if {[lindex $after end] > 100.0 + 1e-6} {
        incr full_after
    }
}

# Utilization as scripts/utilization.tcl defines it, over the core less the macros inside it
# OpenROAD's design area instead counts every macro that reaches into the core, at its full area, on
# both sides of the ratio.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set inside_area 0.0
set macro_area 0.0
foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    set width [expr {min($x1, $core_x1) - max($x0, $core_x0)}]
    set height [expr {min($y1, $core_y1) - max($y0, $core_y0)}]
    if {$width > 0 && $height > 0} {
        set inside_area [expr {$inside_area + $width * $height}]
        set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
}
set open_core [expr {$core_area - $inside_area}]

# Report
proc statistics {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    set rank [expr {max(0, int(ceil(0.95 * $count)) - 1)}]
    list [lindex $sorted end] [lindex $sorted $rank] [expr {$total / max(1, $count)}]
}

set lines {}
lappend lines "Banned cells of $level in $def_path"
lappend lines ""
lappend lines [format "%-22s %6s %7s   %-18s %7s %12s" master count "width" replacement "width" "added width"]
set total 0
foreach {master plan} $replacements {
    lassign $plan target copies
    set count [expr {[info exists banned_count($master)] ? $banned_count($master) : 0}]
    incr total $count
    set old [lindex $size($master) 0]
    set new [expr {$copies * [lindex $size($target) 0]}]
    set name [expr {$copies > 1 ? "$copies x $target" : $target}]
    lappend lines [format "%-22s %6d %7.2f   %-18s %7.2f %12.2f" $master $count $old $name $new \
        [expr {$count * ($new - $old)}]]
}
lappend lines [format "%-22s %6d %7s   %-18s %7s %12.2f" total $total "" "" "" $added_width]
lappend lines "Widths and added row width in um. The swaps add [format %.0f $added_area] um2 and\
    $chain_buffers chain buffers beyond one for each delay cell."
lappend lines ""
if {[llength $before] > 0} {
    lassign [statistics $before] max_before high_before mean_before
    lassign [statistics $after] max_after high_after mean_after
    lappend lines "Standard-cell density of the [llength $before] bins\
        ([format "%.0f x %.1f" $bin_width $bin_height] um) that hold banned cells, over their free rows"
    lappend lines [format "%-28s %8s %8s" "" now "after"]
    lappend lines [format "%-28s %7.1f%% %7.1f%%" maximum $max_before $max_after]
    lappend lines [format "%-28s %7.1f%% %7.1f%%" "95th percentile" $high_before $high_after]
    lappend lines [format "%-28s %7.1f%% %7.1f%%" mean $mean_before $mean_after]
    lappend lines [format "%-28s %8d %8d" "bins over 100%" $full_before $full_after]
    lappend lines ""
}
lappend lines [format "%-28s %8s %8s" "Utilization" now "after"]
lappend lines [format "%-28s %7.2f%% %7.2f%%" "cells over free rows" [expr {100.0 * $cell_area / $row_area}] \
    [expr {100.0 * ($cell_area + $added_area) / $row_area}]]
lappend lines [format "%-28s %7.2f%% %7.2f%%" "scripts/utilization.tcl" [expr {100.0 * $cell_area / $open_core}] \
    [expr {100.0 * ($cell_area + $added_area) / $open_core}]]
lappend lines [format "%-28s %7.2f%% %7.2f%%" "cells and macros over core" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $added_area + $macro_area) / $core_area}]]
lappend lines "Cells: [llength $instances], [format %.0f $cell_area] um2 without fill and decap.\
    Free rows: [format %.0f $row_area] um2. Core less macros: [format %.0f $open_core] um2."

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
