# Synchronizer stage moved to the end of one chain, the chain otherwise intact
# Run with the netlist given twice: the first pass finds the nets, the second rewires them.
function connection(pin) {
    return match($0, "\\." pin "\\([^)]*\\)") ? substr($0, RSTART + length(pin) + 1, RLENGTH - length(pin) - 1) : ""
}
function swap(old, new,    at) {
    at = index($0, old)
    $0 = substr($0, 1, at - 1) new substr($0, at + length(old))
    edits++
}

/^ [a-z0-9_]+ / {
    at_flop = index($2, "\\" flop "$_") == 1
    at_buffer = $2 == "scan_out_buffer_" chain
    at_hold = $2 ~ /^hold[0-9]+$/
}

FNR == NR {
    if (at_flop && connection("Q") != "") flop_q = connection("Q")
    if (at_flop && connection("SCD") != "") flop_scd = connection("SCD")
    if (at_buffer && connection("A") != "") chain_end = connection("A")
    next
}

FNR == 1 && (flop_q == "" || flop_scd == "" || chain_end == "") {
    print "end_on_synchronizer.awk: no " flop " or no scan_out_buffer_" chain > "/dev/stderr"
    exit 1
}
at_flop && connection("SCD") == flop_scd { swap(".SCD" flop_scd, ".SCD" chain_end) }
at_buffer && connection("A") == chain_end { swap(".A" chain_end, ".A" flop_q) }
# The next link takes the flop's Q directly or through a hold buffer of the shift round
!at_flop && connection("SCD") == flop_q { swap(".SCD" flop_q, ".SCD" flop_scd) }
at_hold && connection("A") == flop_q { swap(".A" flop_q, ".A" flop_scd) }
{ print }
END {
    if (edits != 3) {
        print "end_on_synchronizer.awk: " edits + 0 " edits, not 3" > "/dev/stderr"
        exit 1
    }
}
