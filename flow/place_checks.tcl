source [file join [file dirname [info script]] check_supply.tcl]
source [file join [file dirname [info script]] check_constraints.tcl]
