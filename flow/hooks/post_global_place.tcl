# After global placement: stitch the scan chains, then hold the database to the flow's rules
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] check_placed.tcl]
