# Driver of one output port cut off, which leaves the port floating
index($0, ".X(" port ")") {
    sub("\\.X\\(" port "\\)", ".X(" port "_cut)")
    cut++
}
{ print }
END {
    if (cut != 1) {
        print "float_output.awk: " cut + 0 " drivers of " port > "/dev/stderr"
        exit 1
    }
}
