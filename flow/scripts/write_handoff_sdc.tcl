source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] load_final.tcl]

# MODE CONSTRAINTS
# Written out flat once the port budgets have picked their reference
# register on the routed tree, so the file stands alone. The drivers lose the
# name of the slow library, so the file also serves the other corners.
file mkdir $::env(ABSTRACT_DIR)
set sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(TIMING_MODE).sdc
write_sdc -digits 4 $sdc.full
set source [open $sdc.full]
set target [open $sdc w]
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line "" line
    }
    puts $target $line
}
close $source
close $target
file delete $sdc.full
