# After global placement: port drivers, scan chains, supplies of the new cells, reports
source [file join [file dirname [info script]] port_drivers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
source [file join [file dirname [info script]] setup_report.tcl]
