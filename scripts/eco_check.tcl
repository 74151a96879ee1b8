# ECO placement against the frozen layout: banned cells and the share of changed instances
# Usage: tclsh scripts/eco_check.tcl LEVEL FROZEN_DEF ECO_DEF

proc fail {reason} {
    puts "FAIL: $reason"
    exit 1
}

if {[llength $argv] != 3} {
    puts stderr "usage: eco_check.tcl LEVEL FROZEN_DEF ECO_DEF"
    exit 1
}
lassign $argv level frozen_path eco_path

# Components of one DEF as name -> {master x y orient}
# Sections are told by their count line (COMPONENTS 12 ;) and end at END with their name.
proc read_components {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$path is missing or unreadable"
    }
    set channel [open $path]
    set design ""
    set units ""
    set section ""
    set expected ""
    set closed 0
    set statement {}
    set components [dict create]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        if {$statement eq {} && $section eq "" && $words eq "PROPERTYDEFINITIONS"} {
            set section PROPERTYDEFINITIONS
            continue
        }
        if {$statement eq {} && $section ne "" && [lindex $words 0] eq "END"} {
            if {[lindex $words 1] ne $section} {
                fail "$path: END [lindex $words 1] inside $section"
            }
            if {$section eq "COMPONENTS"} {
                set closed 1
                break
            }
            set section ""
            continue
        }
        lappend statement {*}$words
        if {[lindex $words end] ne ";"} {
            continue
        }
        set keyword [lindex $statement 0]
        if {$section eq "" && $keyword eq "DESIGN"} {
            set design [lindex $statement 1]
        } elseif {$section eq "" && $keyword eq "UNITS"} {
            set units [lindex $statement 3]
        } elseif {$section eq "" && [string match {*S} $keyword] && [string is integer -strict [lindex $statement 1]]} {
            set section $keyword
            if {$keyword eq "COMPONENTS"} {
                set expected [lindex $statement 1]
            }
        } elseif {$section eq "COMPONENTS"} {
            lassign $statement dash name master
            if {$dash ne "-" || [llength $statement] < 4 || [string index $master 0] eq "+"} {
                fail "$path: unreadable component \"[join [lrange $statement 0 5]]\""
            }
            if {[dict exists $components $name]} {
                fail "$path: component $name appears twice"
            }
            set index [lsearch -regexp $statement {^(PLACED|FIXED|COVER)$}]
            if {$index < 0} {
                set place [list unplaced]
            } else {
                lassign [lrange $statement $index+1 $index+5] open x y close orient
                if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
                    fail "$path: unreadable location of $name"
                }
                set place [list $x $y $orient]
            }
            dict set components $name [list $master {*}$place]
        }
        set statement {}
    }
    close $channel

    if {$design eq "" || $units eq ""} {
        fail "$path is not a DEF with DESIGN and UNITS"
    }
    if {$expected eq ""} {
        fail "$path has no COMPONENTS"
    }
    if {!$closed} {
        fail "$path: COMPONENTS has no END"
    }
    if {[dict size $components] != $expected} {
        fail "$path holds [dict size $components] components where its header says $expected"
    }
    if {$expected == 0} {
        fail "$path has no COMPONENTS"
    }
    list $design $units $components
}

lassign [read_components $frozen_path] frozen_design frozen_units frozen
lassign [read_components $eco_path] eco_design eco_units eco
foreach {path design} [list $frozen_path $frozen_design $eco_path $eco_design] {
    if {$design ne $level} {
        fail "$path holds design $design, not $level"
    }
}
if {$frozen_units != $eco_units} {
    fail "the DEFs have different units ($frozen_units and $eco_units a micron)"
}

# Banned masters and their allowed replacements
# Fill, decap, tap and antenna-diode cells stay out of every count and out of the base.
set excluded {^sg13g2_(fill|decap|tap|antenna)}
set allowed {
    sg13g2_buf_1 {^sg13g2_buf_2$}
    sg13g2_inv_1 {^sg13g2_inv_2$}
    sg13g2_dlygate4sd1_1 {^sg13g2_buf_(2|4|8|16)$}
    sg13g2_dlygate4sd2_1 {^sg13g2_buf_(2|4|8|16)$}
    sg13g2_dlygate4sd3_1 {^sg13g2_buf_(2|4|8|16)$}
}

set banned_left {}
dict for {name place} $eco {
    if {[dict exists $allowed [lindex $place 0]]} {
        lappend banned_left $name
    }
}

# Changes
# An instance whose master changed counts as resized only, even if it also moved.
set base 0
set swapped 0
set added 0
set removed 0
set resized 0
set moved 0
dict for {name place} $frozen {
    set master [lindex $place 0]
    if {[regexp $excluded $master]} {
        continue
    }
    incr base
    if {![dict exists $eco $name] || [regexp $excluded [lindex [dict get $eco $name] 0]]} {
        incr removed
        continue
    }
    set eco_place [dict get $eco $name]
    set eco_master [lindex $eco_place 0]
    if {$eco_master eq $master} {
        if {$eco_place ne $place} {
            incr moved
        }
    } elseif {[dict exists $allowed $master] && [regexp [dict get $allowed $master] $eco_master]} {
        incr swapped
    } else {
        incr resized
    }
}
dict for {name place} $eco {
    if {![regexp $excluded [lindex $place 0]] && (![dict exists $frozen $name] ||
            [regexp $excluded [lindex [dict get $frozen $name] 0]])} {
        incr added
    }
}
if {$base == 0} {
    fail "$frozen_path has no instances besides fill, decap, tap and antenna cells"
}
set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $changed / $base}]
set limit 5.0

# Report
puts "ECO check of $level"
puts "frozen  $frozen_path"
puts "ECO     $eco_path"
puts "Fill, decap, tap and antenna cells are left out of every count."
puts [format "%-18s %8d" "frozen instances" $base]
puts [format "%-18s %8d" "banned left" [llength $banned_left]]
puts [format "%-18s %8d" "swapped" $swapped]
puts [format "%-18s %8d" "added" $added]
puts [format "%-18s %8d" "removed" $removed]
puts [format "%-18s %8d" "resized" $resized]
puts [format "%-18s %8d" "moved" $moved]
puts [format "%-18s %8d  %.2f%% of frozen, limit under %.0f%%" "changed" $changed $share $limit]

set reasons {}
if {[llength $banned_left] > 0} {
    lappend reasons "instances of banned masters remain: [llength $banned_left]\
        ([join [lrange [lsort $banned_left] 0 4] {, }][expr {[llength $banned_left] > 5 ? ", ..." : ""}])"
}
if {$share >= $limit} {
    lappend reasons "[format %.2f $share]% of instances changed besides the replacements, limit under\
        [format %.0f $limit]%"
}
if {[llength $reasons] > 0} {
    foreach reason $reasons {
        puts "FAIL: $reason"
    }
    exit 1
}
puts "PASS"
