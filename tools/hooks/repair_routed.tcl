# Timing repair on extracted parasitics after detailed routing. Late long
# nets go to faster layers first, such as the reset's way down the spine.
# The step sets no cell restrictions of its own, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)
# Every port that switches keeps a buffer of its own. Without this, the
# repair took the buffers off two of the slice's scan outputs.
set_opt_config -keep_port_buffers 1
# The top asks more hold margin than it needs, because this session holds
# both corners, and its fast-corner hold at the ports read about 20 ps better
# than in a session of the fast corner alone. Flat timing also reads the top's
# port hold about 14 ps worse than the top alone, since its mean clock arrival
# counts the slices' registers too.
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 8}]
repair_routed_timing -setup_margin 5 -hold_margin $hold_margin -rounds 6 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
