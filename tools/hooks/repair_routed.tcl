# Timing repair on extracted parasitics after detailed routing. Late long
# nets go to faster layers first, such as the reset's way down the spine.
repair_routed_timing -setup_margin 5 -hold_margin 8 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
