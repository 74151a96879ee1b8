# Netlist or parasitics of one routed level, for flat timing
proc fail {text} {
    puts "Extraction: FAIL ($text)"
    exit 1
}

if {![info exists ::env(EXTRACT_DB)] || ![file readable $::env(EXTRACT_DB)]} {
    fail "no database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : {given}}]"
}
read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]

# Netlist
# The hand-off netlist leaves out the antenna diodes, whose pins the parasitics name, so the netlist
# for timing is written here from the same database. Fill and decap cells carry no signal.
if {[info exists ::env(EXTRACT_NETLIST)] && $::env(EXTRACT_NETLIST) ne ""} {
    set spacers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend spacers [$master getName]
            }
        }
    }
    file mkdir [file dirname $::env(EXTRACT_NETLIST)]
    write_verilog -remove_cells $spacers $::env(EXTRACT_NETLIST)
    puts "Extraction: $::env(EXTRACT_NETLIST) ([$block getName], netlist)"
}

# Parasitics
# Resistance comes from the technology LEF, vias included. The corner's factor scales the wire
# capacitance of the rules' nominal (1.12 slow, 0.88 fast), as for the partition's timing views.
if {[info exists ::env(EXTRACT_SPEF)] && $::env(EXTRACT_SPEF) ne ""} {
    foreach name {EXTRACT_RULES EXTRACT_SCALE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    if {![file readable $::env(EXTRACT_RULES)]} {
        fail "no file $::env(EXTRACT_RULES)"
    }
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -lef_res

    set spef $::env(EXTRACT_SPEF)
    file mkdir [file dirname $spef]
    write_spef $spef.raw
    set channel [open $spef.raw]
    set text [read $channel]
    close $channel
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(EXTRACT_SCALE) PF" text] != 1} {
        fail "no capacitance unit of 1 pF in $spef.raw"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    file delete $spef.raw
    puts "Extraction: $spef ([$block getName], capacitance x $::env(EXTRACT_SCALE))"
}
