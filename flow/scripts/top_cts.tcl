# MESH CLOCK PINS
# The trunk script held the mesh memories' clock pins back from the tree.
# Each now gets a buffer of its own beside it, fed from the input of the
# nearest leaf buffer of a register tree, so that the memory is clocked with
# the registers and the leaf keeps its load. Gated nets are not used.
set block [ord::get_db_block]
set leaf_buffers {}
for {set row 0} {[$block findNet clk_tap_row$row] ne "NULL"} {incr row} {
    set nets [list [$block findNet clk_tap_row$row]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend nets $output
            foreach load [$output getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                    lappend leaf_buffers $inst
                    break
                }
            }
        }
    }
}

set mesh_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach pin $::mesh_clock_pins {
    lassign $pin inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set name clk_mesh$index
    set inst [odb::dbInst_create $block $mesh_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [[$nearest findITerm A] getNet]
    [$inst findITerm Y] connect $net
    $iterm connect $net
    $inst setLocation [expr {$pin_x - [dbu 4.0] - [$mesh_buffer getWidth]}] [expr {$pin_y - [$mesh_buffer getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "Mesh clock %s/%s from beside %s, %.1f um away" $inst_name $mterm_name [$nearest getName] \
        [microns [expr {round($best)}]]]
    incr index
}
detailed_placement

source [file join [file dirname [info script]] top_tap_balance.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
