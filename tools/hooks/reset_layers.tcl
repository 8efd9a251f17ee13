# The reset runs the length of the spine to the south synchronizer within
# one clk period, which it meets only on the top two routing layers. Each
# asynchronous clear has a gate of its own that test_mode holds, which the
# placer may put at either end of that run, so the gates' outputs get the
# same layers.
set_net_routing -layers M6-M7 [get_nets rst_n]
set_net_routing -layers M6-M7 [get_nets -of_objects [get_pins *.u_clear_hold/Y]]
