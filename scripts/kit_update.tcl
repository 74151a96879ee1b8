#!/usr/bin/env tclsh
# Late kit update, written as a copy of the installed kit views
# Usage: tclsh scripts/kit_update.tcl PLATFORM_DIR RULES_FILE OUT_DIR

proc fail {text} {
    puts stderr "kit update: FAIL ($text)"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: kit_update.tcl PLATFORM_DIR RULES_FILE OUT_DIR"
}
lassign $argv platform rules_source out
set factor 1.12
set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set summary {}
set edits {}

proc report {text} {
    lappend ::summary $text
    puts $text
}

# Files are handled as bytes, so every line we do not edit is copied exactly.
proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc write_lines {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path wb]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

# Multiply the fields of one line at the given positions (counted from 0 over the words of the
# line), keep its spacing, and note the edit for the check after writing
proc scale_line {output index positions format} {
    upvar lines lines
    set line [lindex $lines $index]
    set spans [regexp -all -indices -inline {\S+} $line]
    set changes {}
    foreach position [lsort -integer -decreasing $positions] {
        lassign [lindex $spans $position] first last
        set old [string range $line $first $last]
        if {![string is double -strict $old]} {
            fail "[file tail $output] line [expr {$index + 1}] has no number where expected: $line"
        }
        set new [format $format [expr {$old * $::factor}]]
        set line [string replace $line $first $last $new]
        set changes [linsert $changes 0 "$old -> $new"]
    }
    lset lines $index $line
    dict set ::edits $output $index $positions
    return [join $changes ", "]
}

# Re-read an output against its source: the edited fields must be the factor times the source
# values and every other byte must be unchanged
proc verify_scaled {source output} {
    set name [file tail $output]
    set before [read_lines $source]
    set after [read_lines $output]
    if {[llength $after] != [llength $before]} {
        fail "$name has [llength $after] lines, its source [llength $before]"
    }
    set changes [dict get $::edits $output]
    set count 0
    for {set index 0} {$index < [llength $before]} {incr index} {
        set old_line [lindex $before $index]
        set new_line [lindex $after $index]
        set where "$name line [expr {$index + 1}]"
        if {![dict exists $changes $index]} {
            if {$new_line ne $old_line} {
                fail "$where changed but should not"
            }
            continue
        }
        if {[regsub -all {\S+} $old_line x] ne [regsub -all {\S+} $new_line x]} {
            fail "$where changed its layout"
        }
        set positions [dict get $changes $index]
        set position 0
        foreach old [regexp -all -inline {\S+} $old_line] new [regexp -all -inline {\S+} $new_line] {
            if {$position in $positions} {
                set expected [expr {$old * $::factor}]
                if {![string is double -strict $new] || abs($new - $expected) > 1e-5 * abs($expected)} {
                    fail "$where holds $new where $::factor x $old is expected"
                }
                if {$old != 0} {
                    incr count
                }
            } elseif {$new ne $old} {
                fail "$where changed $old to $new"
            }
            incr position
        }
    }
    if {$count == 0} {
        fail "$name does not differ from its source"
    }
    return $count
}

file mkdir $out
file delete $out/kit_update.txt
report "Kit update of $platform and $rules_source into $out"
report "Banned cells: [join $banned {, }]"
report "Capacitance factor on Metal1 to Metal5: $factor"

# Banned cells
# A cell group runs from its "cell (NAME) {" line to the line that balances its braces.
set libraries [lsort [glob -nocomplain -directory $platform/lib sg13g2_stdcell_*.lib]]
if {[llength $libraries] == 0} {
    fail "no sg13g2_stdcell_*.lib in $platform/lib"
}
set cell_pattern {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)}
foreach library $libraries {
    set name [file tail $library]
    set lines [read_lines $library]
    set kept_cells {}
    foreach line $lines {
        if {[regexp $cell_pattern $line -> cell] && $cell ni $banned} {
            lappend kept_cells $cell
        }
    }
    set removed_bytes 0
    set removed_lines 0
    foreach cell $banned {
        set first [lsearch -all -regexp $lines [format {^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{} $cell]]
        if {[llength $first] != 1} {
            fail "$cell not found in $name"
        }
        set depth 0
        for {set last $first} {$last < [llength $lines]} {incr last} {
            set line [lindex $lines $last]
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= 0} {
                break
            }
        }
        if {$depth != 0 || [string trim [lindex $lines $last]] ne "\}"} {
            fail "the group of $cell in $name does not close on a line of its own"
        }
        incr removed_bytes [string length [join [lrange $lines $first $last] "\n"]\n]
        incr removed_lines [expr {$last - $first + 1}]
        set lines [lreplace $lines $first $last]
    }
    write_lines $out/lib/$name $lines
    report "lib $name: removed [llength $banned] cells ($removed_lines lines), [llength $kept_cells] left"

    set written [read_lines $out/lib/$name]
    set written_cells {}
    foreach line $written {
        if {[regexp $cell_pattern $line -> cell]} {
            lappend written_cells $cell
        }
    }
    foreach cell $banned {
        if {$cell in $written_cells} {
            fail "$cell is still in the written $name"
        }
    }
    if {$written_cells ne $kept_cells
            || [llength $written] != [llength [read_lines $library]] - $removed_lines
            || [file size $out/lib/$name] != [file size $library] - $removed_bytes} {
        fail "the written $name differs from its source outside the banned cells"
    }
}

# Technology LEF
set source $platform/lef/sg13g2_tech.lef
set output $out/lef/sg13g2_tech.lef
set lines [read_lines $source]
foreach metal $metals {
    set first [lsearch -regexp $lines "^LAYER\\s+$metal\\s*$"]
    set last [lsearch -regexp $lines "^END\\s+$metal\\s*$"]
    if {$first < 0 || $last < $first} {
        fail "no LAYER $metal in sg13g2_tech.lef"
    }
    foreach {keyword pattern position} {
        CAPACITANCE {^\s*CAPACITANCE\s+CPERSQDIST\s+\S+\s*;} 2
        EDGECAPACITANCE {^\s*EDGECAPACITANCE\s+\S+\s*;} 1
    } {
        set found [lsearch -all -regexp [lrange $lines $first $last] $pattern]
        if {[llength $found] != 1} {
            fail "$metal has no $keyword in sg13g2_tech.lef"
        }
        set change [scale_line $output [expr {$first + $found}] $position %.5E]
        report "lef $metal $keyword: $change"
    }
}
write_lines $output $lines
report "lef sg13g2_tech.lef: [verify_scaled $source $output] values checked"
file copy -force $platform/lef/sg13g2_stdcell.lef $out/lef/sg13g2_stdcell.lef

# Layer estimates of the flow
# The set_wire_rc values are the flow's average over the routing layers, and the partitions route
# signals and clocks on Metal1 to Metal5, so their capacitance rises by the factor too.
set source $platform/setRC.tcl
set output $out/setRC.tcl
set lines [read_lines $source]
foreach {command option} {
    set_layer_rc Metal1 set_layer_rc Metal2 set_layer_rc Metal3 set_layer_rc Metal4 set_layer_rc Metal5
    set_wire_rc signal set_wire_rc clock
} {
    set option [expr {$command eq "set_layer_rc" ? "-layer $option" : "-$option"}]
    set found [lsearch -all -regexp $lines "^\\s*$command\\s+$option\\s"]
    if {[llength $found] != 1} {
        fail "no $command $option line in setRC.tcl"
    }
    set words [regexp -all -inline {\S+} [lindex $lines $found]]
    set position [lsearch -exact $words -capacitance]
    if {$position < 0} {
        fail "$command $option in setRC.tcl has no -capacitance"
    }
    report "setRC $command $option -capacitance: [scale_line $output $found [expr {$position + 1}] %.5E]"
}
write_lines $output $lines
report "setRC setRC.tcl: [verify_scaled $source $output] values checked"

# Extraction rules
# A table starts with its header, the conductor first and then the layers below and above it
# (Metal 3 OVER 1, Metal 3 UNDER 5, Metal 3 OVER 1 UNDER 5, Metal 3 DIAGUNDER 5), numbered from the
# substrate (0) up to TopMetal2 (7). Each "DIST count N width W" block under it holds N rows of
# spacing, coupling capacitance, fringe capacitance and resistance, and we scale the two
# capacitance columns. A RESOVER table holds resistance against two spacings and stays as it is.
# A table scales when its own conductor is Metal1 to Metal5, whatever it couples to, because the
# update raises the capacitance of those wires. So Metal 5 UNDER 6 scales and Metal 6 OVER 5 does
# not, and the TopMetal1 and TopMetal2 tables stay as installed.
set output $out/IHP_rcx_patterns.rules
set lines [read_lines $rules_source]
if {[read_lines $platform/IHP_rcx_patterns.rules] eq $lines} {
    report "rules: the PDK copy, which is used, and the platform copy are identical"
} else {
    report "rules: the platform copy differs from the PDK copy, which is used"
}
set layer_count [lindex [regexp -inline -line {^LayerCount (\d+)} [join $lines "\n"]] 1]
if {$layer_count eq ""} {
    fail "no LayerCount in $rules_source"
}
set table ""
set scaling 0
set in_block 0
set rows {}
set nonzero {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^Metal (\d+) (\S+)( \d+( UNDER \d+)?)?\s*$} $line -> conductor kind numbers]} {
        set table [expr {$numbers eq "" ? "" : [string trim $line]}]
        set scaling [expr {$numbers ne "" && $kind ne "RESOVER" && $conductor >= 1 && $conductor <= 5}]
        if {$scaling} {
            dict set rows $table 0
            dict set nonzero $table 0
        }
    } elseif {[regexp {^DIST count (\d+) width} $line -> count]} {
        set in_block 1
        set block_rows 0
    } elseif {[regexp {^END DIST} $line]} {
        if {$scaling && $block_rows != $count} {
            fail "table $table has $block_rows rows under DIST count $count"
        }
        set in_block 0
    } elseif {$scaling && $in_block} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 4 || 0 in [lmap field $fields {string is double -strict $field}]} {
            fail "unparsed line [expr {$index + 1}] in table $table: $line"
        }
        scale_line $output $index {1 2} %.6g
        incr block_rows
        dict incr rows $table
        dict incr nonzero $table [expr {([lindex $fields 1] != 0) + ([lindex $fields 2] != 0)}]
    }
}
for {set conductor 1} {$conductor <= 5} {incr conductor} {
    set expected {}
    for {set below 0} {$below < $conductor} {incr below} {
        lappend expected "Metal $conductor OVER $below"
    }
    for {set above [expr {$conductor + 1}]} {$above <= $layer_count} {incr above} {
        lappend expected "Metal $conductor UNDER $above" "Metal $conductor DIAGUNDER $above"
        for {set below 1} {$below < $conductor} {incr below} {
            lappend expected "Metal $conductor OVER $below UNDER $above"
        }
    }
    set values 0
    foreach table $expected {
        if {![dict exists $rows $table]} {
            fail "no table $table in [file tail $rules_source]"
        }
        puts "rules $table: [dict get $rows $table] rows, [dict get $nonzero $table] values scaled"
        incr values [dict get $nonzero $table]
    }
    if {$values == 0} {
        fail "no capacitance of Metal$conductor changed in the rules"
    }
    report "rules Metal$conductor: [llength $expected] tables, $values values scaled"
}
write_lines $output $lines
report "rules IHP_rcx_patterns.rules: [verify_scaled $rules_source $output] values checked"

# Summary, written last as the stamp of a complete update
set channel [open $out/kit_update.txt w]
puts $channel [join $summary "\n"]
close $channel
puts "kit update: PASS, written to $out"
