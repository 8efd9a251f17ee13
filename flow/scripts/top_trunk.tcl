source [file join [file dirname [info script]] top_plan.tcl]
source [file join [file dirname [info script]] cts_wires.tcl]

# CLOCK TRUNK
# The trunk runs down the spine from the clk port as a balanced binary tree
# of strong buffers: a line of repeaters to the middle of the spine, a branch
# to the middle of each half, and a tap level with each slice row. Each tap
# takes the row's two slice clock pins and the spine's clk sinks of its part
# of the spine, which reaches halfway to the next row. The tree builder then
# builds the tree under each tap, balanced to the slice pins plus the slices'
# insertion delay from their timing view, and leaves the trunk as it is.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
    utl::error FLW 970 "no master $::env(TOP_TRUNK_BUFFER) is loaded"
}
set trunk_width [microns [$trunk_master getWidth]]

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
if {[dict size $row_pins] != 4} {
    utl::error FLW 971 "slice clock pins found in [dict size $row_pins] rows, the trunk needs 4"
}

# The mesh column fills the spine's middle, so the trunk runs in the strip on
# its west side, clear of the memories.
set mesh_x1 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_MESH_MASTER)} {
        set mesh_x1 [expr {min($mesh_x1, [microns [[$inst getBBox] xMin]])}]
    }
}
set ::trunk_x [expr {$mesh_x1 - $trunk_width - 2.0}]

# The buffer takes the net's name with _buffer added, since a netlist cannot
# hold a net and an instance of one name.
proc add_trunk_buffer {name input_net y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu $::trunk_x] [dbu $y]
    $inst setPlacementStatus PLACED
    puts [format "Clock trunk %s at %.2f %.2f um" $name $::trunk_x $y]
    return $net
}

set tap_ys {}
for {set row 0} {$row < 4} {incr row} {
    set pin_y 0.0
    foreach iterm [dict get $row_pins $row] {
        set box [$iterm getBBox]
        set pin_y [expr {$pin_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    lappend tap_ys [expr {$pin_y / [llength [dict get $row_pins $row]]}]
}
lassign $tap_ys row0_y row1_y row2_y row3_y
set centre_y [expr {($row1_y + $row2_y) / 2}]
set north_y [expr {($row0_y + $row1_y) / 2}]
set south_y [expr {($row2_y + $row3_y) / 2}]

# Root at the port, then repeaters at most TOP_TRUNK_STEP apart down to the
# middle of the spine
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set root_y [expr {$die_y2 - 4.0}]
set net [add_trunk_buffer clk_trunk_root $clock_net $root_y]
set steps [expr {int(ceil(($root_y - $centre_y) / $::env(TOP_TRUNK_STEP)))}]
for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$root_y - ($root_y - $centre_y) * $step / $steps}]
    set net [add_trunk_buffer clk_trunk_down$step $net $y]
}
set centre_net [add_trunk_buffer clk_trunk_centre $net $centre_y]

# One branch to the middle of each half, with a repeater halfway
set branch_nets {}
foreach half {north south} half_y [list $north_y $south_y] {
    set net [add_trunk_buffer clk_trunk_${half}_mid $centre_net [expr {($centre_y + $half_y) / 2}]]
    lappend branch_nets [add_trunk_buffer clk_trunk_$half $net $half_y]
}

# A tap per row
set taps {}
for {set row 0} {$row < 4} {incr row} {
    set branch [lindex $branch_nets [expr {$row / 2}]]
    lappend taps [list $row [lindex $tap_ys $row] [add_trunk_buffer clk_tap_row$row $branch [lindex $tap_ys $row]]]
}

# The trunk is placed and sized by hand, so later steps keep it.
foreach inst [$block getInsts] {
    if {[string match clk_t* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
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

# The mesh memories' clock pins stay off the taps while the trees are built,
# and the tree step hangs them on the register trees after (top_cts.tcl).
# Under the taps, the tree builder clocked them and the registers of rows 1
# and 2 up to 40 ps after the slices of those rows.
set ::mesh_clock_pins {}
set moved [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk* [$inst getName]] || ![$iterm isInputSignal]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $::env(TOP_MESH_MASTER)} {
        $iterm disconnect
        lappend ::mesh_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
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
    $iterm connect [lindex $tap 2]
    dict incr moved [lindex $tap 0]
}
dict for {row count} $moved {
    puts "Clock tap clk_tap_row$row drives $count sinks"
}
puts "Mesh clock pins held back: [llength $::mesh_clock_pins]"

# TREES
# The gated nets get their trees first. The taps' trees are built after and
# see the time behind each gate, so they balance the gated registers against
# the rest. Built in one call, the gated registers came about 150 ps after
# the others.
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
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TREE_OPTIONS)

set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach tap $taps {
    lappend tree_nets [[lindex $tap 2] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TREE_OPTIONS)]
