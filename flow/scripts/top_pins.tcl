source [file join [file dirname [info script]] top_plan.tcl]

# PIN SLOTS
# The top's pins lie on the north and south edges of the spine, on M5 and
# M7, clear of the top's own straps on those layers.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [die_box] die_x1 die_y1 die_x2 die_y2
lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2

proc edge_slots {edge_y} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2
    set slots {}
    foreach {layer_name step} [list M5 $::env(TOP_PIN_STEP_M5) M7 $::env(TOP_PIN_STEP_M7)] {
        set layer [$tech findLayer $layer_name]
        set clearance [expr {[microns [$layer getSpacing]] + [microns [$layer getWidth]] / 2}]
        set blocked {}
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} {
                        continue
                    }
                    if {[microns [$box yMin]] > $edge_y + 1.0 || [microns [$box yMax]] < $edge_y - 1.0} {
                        continue
                    }
                    lappend blocked [list [expr {[microns [$box xMin]] - $clearance}] \
                        [expr {[microns [$box xMax]] + $clearance}]]
                }
            }
        }
        set index 0
        foreach x [[$block findTrackGrid $layer] getGridX] {
            set x [microns $x]
            if {$index % $step == 0 && $x > $spine_x1 + 1.0 && $x < $spine_x2 - 1.0} {
                set free 1
                foreach interval $blocked {
                    if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
                        set free 0
                    }
                }
                if {$free} {
                    lappend slots [list $x $layer_name]
                }
            }
            incr index
        }
    }
    return $slots
}

# The field takes the slots nearest the spine's middle, from west to east
proc place_field {pins edge_y} {
    lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2
    set centre [expr {($spine_x1 + $spine_x2) / 2}]
    set slots [edge_slots $edge_y]
    if {[llength $slots] < [llength $pins]} {
        utl::error FLW 960 "[llength $pins] pins but [llength $slots] slots on the edge at $edge_y"
    }
    set near {}
    foreach slot $slots {
        lappend near [list [expr {abs([lindex $slot 0] - $centre)}] $slot]
    }
    set field {}
    foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {[llength $pins] - 1}]] {
        lappend field [lindex $entry 1]
    }
    set length $::env(TOP_PIN_LENGTH)
    set inward [expr {$edge_y > $spine_y1 ? -$length / 2 : $length / 2}]
    foreach name $pins slot [lsort -real -index 0 $field] {
        lassign $slot x layer
        set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$edge_y + $inward}]] \
            -pin_size [list $width $length] -force_to_die_boundary
    }
    puts [format "Pins: %d on the edge at %.1f um, from %.2f to %.2f um" [llength $pins] $edge_y \
        [lindex [lsort -real -index 0 $field] 0 0] [lindex [lsort -real -index 0 $field] end 0]]
}

# NORTH AND SOUTH
# Fabric, register, clock, reset, test and scan ports at the north end,
# pixel ports at the south end. The clock enters near the spine's middle,
# where its trunk runs down.
set north [group_pins {csr_ reg_clk reg_rst_n fab_req_ rst_n test_mode clk scan_en fab_rsp_
    scan_in scan_out}]
set south [group_pins {pix_l_ pix_r_}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni [concat $north $south]} {
        utl::error FLW 961 "pin [$bterm getName] belongs to no pin group"
    }
}
place_field $north $die_y2
place_field $south $die_y1
