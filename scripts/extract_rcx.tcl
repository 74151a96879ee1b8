# Parasitics of a routed DEF as sign-off extracts them, one SPEF per corner
# RCX_SPEFS pairs each output file with its corner's capacitance scale, for example
# "out/slow.spef 1.12 out/typ.spef 1 out/fast.spef 0.88".
proc fail {text} {
    puts "RCX extraction: FAIL ($text)"
    exit 1
}

foreach name {RCX_DEF RCX_LEFS RCX_RULES RCX_SPEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {[llength $::env(RCX_SPEFS)] % 2} {
    fail "RCX_SPEFS must pair every file with a scale"
}
foreach file [concat $::env(RCX_LEFS) $::env(RCX_DEF) $::env(RCX_RULES)] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Extraction
# Wires take their resistance from the rules and cuts theirs from the technology LEF, as long as
# no set_layer_rc has replaced it. The rules hold one model, and the corners differ only in the
# unit of capacitance. This reproduces sign-off's SPEF of the same DEF line for line.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set first [lindex $::env(RCX_SPEFS) 0]
file mkdir [file dirname $first]
write_spef $first.raw
set channel [open $first.raw]
set text [read $channel]
close $channel
file delete $first.raw

foreach {spef scale} $::env(RCX_SPEFS) {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
        fail "no capacitance unit of 1 pF in the SPEF"
    }
    file mkdir [file dirname $spef]
    set channel [open $spef w]
    puts -nonewline $channel $scaled
    close $channel
    puts "RCX extraction: $spef (capacitance x $scale)"
}
