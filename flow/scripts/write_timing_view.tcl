source $::env(SCRIPTS_DIR)/util.tcl
file mkdir $::env(ABSTRACT_DIR)

# TIMING VIEW
# One corner a session, since with several corners loaded every view takes
# the slow clock-to-output. The constraints are read again without port
# drivers, which a view would otherwise count into every arc.
set ::env(TIMING_MODE) func
set ::env(SDC_NO_DRIVERS) 1
source [file join [file dirname [info script]] load_final.tcl]

set view $::env(DESIGN_NAME)_$::env(VIEW_NAME)
write_timing_model -library_name $view $::env(ABSTRACT_DIR)/$view.lib
