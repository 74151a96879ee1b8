# Scan input of the link-th scan flip-flop in netlist order left open, which cuts one chain
/\.SCD\(/ && ++links == link {
    sub(/\.SCD\([^)]*\)/, ".SCD()")
    cut = 1
}
{ print }
END {
    if (!cut) {
        print "cut_link.awk: fewer than " link " scan links" > "/dev/stderr"
        exit 1
    }
}
