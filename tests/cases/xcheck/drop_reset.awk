# Reset of one register tied off, which leaves it unknown until it is first loaded
/^ [a-z0-9_]+ / { inside = index($2, "\\" register "$_") == 1 }
inside && /\.RESET_B\(/ {
    sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
    tied++
}
{ print }
END {
    if (tied != 1) {
        print "drop_reset.awk: " tied + 0 " reset pins of " register > "/dev/stderr"
        exit 1
    }
}
