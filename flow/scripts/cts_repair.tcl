# SCAN CHAINS BY CLOCK LEAF
source [file join [file dirname [info script]] scan_reorder.tcl]

# The reorder's new scan hops can be long wires, straight from a flop's output,
# which repair after the tree would otherwise meet as setup misses of a
# nanosecond and more. Their slew and capacitance are repaired first.
estimate_parasitics -placement
repair_design

# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built. They are read again here,
# from the committed file, before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] crpr_required.tcl]
set_opt_config -keep_port_buffers 1
repair_timing_helper
detailed_placement
check_placement -verbose
