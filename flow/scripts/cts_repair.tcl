# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built. They are read again here,
# from the committed file, before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
