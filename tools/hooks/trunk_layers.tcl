source flow/scripts/crpr_required.tcl

# The clock trunk runs the length of the spine on M7, with M6 for its jogs.
set_net_routing -layers M6-M7 [get_nets {clk clk_trunk* clk_tap_row*}]

# The trunk keeps two free tracks on each side on M6 and M7, to cut its
# coupling. The tree's own nets keep the rule that the tree builder gave them.
# The final step runs this again for the tap repeaters that it changes.
if {[[ord::get_db_block] findNonDefaultRule clk_trunk_spacing] eq "NULL"} {
    create_ndr -name clk_trunk_spacing -spacing {M1:M5 *2 M6:M7 *3 M8:M9 *2}
}
foreach net [get_nets {clk clk_trunk* clk_tap_row*_delay*}] {
    assign_ndr -ndr clk_trunk_spacing -net [get_full_name $net]
}
