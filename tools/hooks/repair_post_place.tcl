# Setup repair after placement. Ends that cannot meet, such as constraint
# faults, would otherwise stop the repair of all the others.
source flow/scripts/place_repair.tcl
set_opt_config -close_reachable 1
