# Gate on the flow's logs and reports through global placement: fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
# Usage: tclsh scripts/flow_gate.tcl LOG_DIR REPORT_DIR

lassign $argv log_dir report_dir
set faults {}

proc read_file {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc fault {text} {
    global faults
    lappend faults $text
}

# Constraints that match nothing, in every stage that read them
set stages {1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp}
foreach stage $stages {
    foreach line [split [read_file $log_dir/$stage.log] "\n"] {
        if {[regexp {\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|no objects)} $line]} {
            fault "$stage: $line"
        }
    }
}

# Unconstrained endpoints and other gaps in the constraints
foreach line [split [read_file $report_dir/3_3_check_setup.rpt] "\n"] {
    if {[string trim $line] ne ""} {
        fault "check_setup: $line"
    }
}

# Macros
set macros {}
set die {}
set grid {}
foreach line [split [read_file $report_dir/3_3_layout.rpt] "\n"] {
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        die {
            set die [lrange $line 1 4]
        }
        grid {
            set grid [lindex $line 1]
        }
        macro {
            lappend macros [lrange $line 1 end]
        }
        unconnected_supply {
            fault "unconnected supply pin [lindex $line 1]/[lindex $line 2]"
        }
        default {
            fault "unread line in 3_3_layout.rpt: $line"
        }
    }
}
if {[llength $die] != 4 || $grid eq ""} {
    fault "3_3_layout.rpt gives no die or manufacturing grid"
}
if {[llength $macros] == 0} {
    fault "3_3_layout.rpt lists no macro"
}
lassign $die die_x0 die_y0 die_x1 die_y1
foreach macro $macros {
    lassign $macro name master orient status x0 y0 x1 y1
    if {$status ni {FIRM LOCKED FIXED COVER}} {
        fault "macro $name is $status, not fixed in place"
    }
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        fault "macro $name ($x0 $y0 $x1 $y1) lies outside the die"
    }
    foreach value [list $x0 $y0 $x1 $y1] {
        if {$grid ne "" && $value % $grid != 0} {
            fault "macro $name is off the manufacturing grid ($value)"
            break
        }
    }
    foreach other $macros {
        lassign $other other_name - - - u0 v0 u1 v1
        if {$other_name ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            fault "macro $name overlaps $other_name"
        }
    }
}

# Supply nets
set grids 0
foreach line [split [read_file $report_dir/2_supply.rpt] "\n"] {
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        unconnected_supply {
            fault "unconnected supply pin after the grid: [lindex $line 1]/[lindex $line 2]"
        }
        grid {
            incr grids
            if {[lindex $line 2] ne "pass"} {
                fault "power grid of [lindex $line 1]: [join [lrange $line 3 end]]"
            }
        }
        default {
            fault "unread line in 2_supply.rpt: $line"
        }
    }
}
if {$grids < 2} {
    fault "2_supply.rpt checks $grids supply nets, not both"
}

if {[llength $faults] > 0} {
    foreach text $faults {
        puts "FAIL $text"
    }
    puts "flow gate: [llength $faults] faults"
    exit 1
}
puts "flow gate: pass ([llength $stages] logs, [llength $macros] macros, $grids supply nets)"
