source [file join [file dirname [info script]] top_plan.tcl]
source [file join [file dirname [info script]] cts_wires.tcl]

# CLOCK TRUNK
# One tap buffer per slice row stands in the spine, level with the row's two
# slice clock pins. Each tap takes the row's slice pins and the spine's clk
# sinks of its part of the spine, which reaches halfway to the next row. The
# tree builder then buffers the trunk from the clk port to the four taps and
# builds the tree under each tap, balanced to the slice pins plus the slices'
# insertion delay from their timing view.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set tap_master [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]
if {$tap_master eq "NULL"} {
    utl::error FLW 970 "no master $::env(TOP_TAP_BUFFER) is loaded"
}

# Slice clock pins by row
set row_pins [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} {
        continue
    }
    regexp {_[lr]([0-9]+)$} [$inst getName] -> row
    dict lappend row_pins $row $iterm
}
if {[dict size $row_pins] != $::env(TOP_SLICE_ROWS)} {
    utl::error FLW 971 "slice clock pins found in [dict size $row_pins] rows"
}

# The mesh column blocks the spine's middle, so taps level with it stand in
# the strip on its west side.
set mesh_x1 1e9
set mesh_y1 1e9
set mesh_y2 -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_MESH_MASTER)} {
        set box [$inst getBBox]
        set mesh_x1 [expr {min($mesh_x1, [microns [$box xMin]])}]
        set mesh_y1 [expr {min($mesh_y1, [microns [$box yMin]])}]
        set mesh_y2 [expr {max($mesh_y2, [microns [$box yMax]])}]
    }
}
lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2
set tap_width [microns [$tap_master getWidth]]
set tap_height [microns [$tap_master getHeight]]

set taps {}
for {set row 0} {$row < $::env(TOP_SLICE_ROWS)} {incr row} {
    set pin_y 0.0
    foreach iterm [dict get $row_pins $row] {
        set box [$iterm getBBox]
        set pin_y [expr {$pin_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set tap_y [expr {$pin_y / [llength [dict get $row_pins $row]]}]
    set tap_x [expr {($spine_x1 + $spine_x2 - $tap_width) / 2}]
    if {$tap_y + $tap_height > $mesh_y1 && $tap_y < $mesh_y2} {
        set tap_x [expr {$mesh_x1 - $tap_width - 2.0}]
    }

    set name clk_tap_row$row
    set inst [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $clock_net
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu $tap_x] [dbu $tap_y]
    $inst setPlacementStatus PLACED
    lappend taps [list $row $tap_y $inst $net]
    puts [format "Clock tap %s at %.2f %.2f um" $name $tap_x $tap_y]
}

# Spine parts: a sink goes to the tap nearest to it in y
proc nearest_tap {taps y} {
    set best ""
    set best_distance 1e9
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 1] - $y)}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

set moved [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_tap_row* [$inst getName]] || ![$iterm isInputSignal]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
        regexp {_[lr]([0-9]+)$} [$inst getName] -> row
        set tap [lindex $taps $row]
    } else {
        set box [$inst getBBox]
        set tap [nearest_tap $taps [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    $iterm disconnect
    $iterm connect [lindex $tap 3]
    dict incr moved [lindex $tap 0]
}
dict for {row count} $moved {
    puts "Clock tap clk_tap_row$row drives $count sinks"
}

# TREES
# The gated nets get their trees first. The taps' trees are built after, on
# the trunk, the taps and the register port's clock, and see the time behind
# each gate, so they balance the gated registers against the rest. Built in
# one call, the gated registers came about 150 ps after the others.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend gated_nets [$gated getName]
        }
    }
}
puts "Gated clock nets: [llength $gated_nets]"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)

set tree_nets [list [$clock_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach tap $taps {
    lappend tree_nets [[lindex $tap 3] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)]
