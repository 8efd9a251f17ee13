# The clock trunk runs the length of the spine on M7, with M6 for its jogs.
set_net_routing -layers M6-M7 [get_nets {clk clk_trunk* clk_tap_row*}]
