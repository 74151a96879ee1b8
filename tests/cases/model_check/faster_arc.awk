# Clock-to-output tables of one output pin made faster by shift ns
$0 ~ "^ *pin\\(\"" pin "\"\\) *\\{" {
    inside = 1
}
inside && /cell_(rise|fall)\(/ {
    table = 1
}
table && /"/ {
    head = substr($0, 1, index($0, "\""))
    rest = substr($0, index($0, "\"") + 1)
    body = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        body = body substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - shift)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = head body rest
    edited++
}
table && /\}/ {
    table = 0
}
inside && /^    \}/ {
    inside = 0
}
{ print }
END {
    if (!edited) {
        print "faster_arc.awk: no clock-to-output table of " pin > "/dev/stderr"
        exit 1
    }
}
