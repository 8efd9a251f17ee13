source [file join [file dirname [info script]] top_tap_balance.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
