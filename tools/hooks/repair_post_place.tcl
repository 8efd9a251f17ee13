# Setup repair after placement. Ends that cannot meet, such as constraint
# faults, would otherwise stop the repair of all the others.
source flow/scripts/dont_use.tcl
set_opt_config -close_reachable 1
