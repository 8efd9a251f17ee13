# Timing repair on extracted parasitics after detailed routing. Late long
# nets go to faster layers first, such as the reset's way down the spine.
# The step sets no cell restrictions of its own, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/crpr_required.tcl
# Every port that switches keeps a buffer of its own. Without this, the
# repair took the buffers off two of the slice's scan outputs.
set_opt_config -keep_port_buffers 1
# The top's port budgets count from the register nearest the mean clock
# arrival, which the constraints pick when they are read, here on the router's
# estimates. They are read again on extracted wires, as sign-off reads them.
if {[info exists ::env(ROUTED_SDC_AGAIN)] && $::env(ROUTED_SDC_AGAIN)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
}
# The top asks a little more hold margin than the slice, since flat timing
# read its port hold worse than the top alone. At 30 ps the round put hold
# buffers on 8,700 endpoints, lost setup and was undone, so the margin stays
# near what the final hold ECO asks on exact parasitics.
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 8}]
repair_routed_timing -setup_margin 5 -hold_margin $hold_margin -rounds 6 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
