# The reset runs the length of the spine to the south synchronizer within
# one clk period, which it meets only on the top two routing layers.
set_net_routing -layers M6-M7 [get_nets rst_n]
