source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] crpr_required.tcl]
