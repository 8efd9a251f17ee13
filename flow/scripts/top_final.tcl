source [file join [file dirname [info script]] crpr_required.tcl]
source [file join [file dirname [info script]] top_final_rc.tcl]
source [file join [file dirname [info script]] top_hold_eco.tcl]
