# After global placement of mud_part: the read-data registers at their banks, then the common steps
source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] .. common global_place_done.tcl]
