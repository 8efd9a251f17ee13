source [file join [file dirname [info script]] slice_plan.tcl]

# PIN SLOTS
# Every signal pin lies on the east edge, which faces the spine, on M4 or M6.
# Pins take every few tracks so that each has a free neighbour. M6 slots keep
# clear of the reserved bands and of the slice's own M6 straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [die_box] die_x1 die_y1 die_x2 die_y2

set blocked {}
foreach band [m6_bands] {
    lappend blocked $band
}
set m6 [$tech findLayer M6]
set clearance [expr {[microns [$m6 getSpacing]] + [microns [$m6 getWidth]] / 2}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} {
                continue
            }
            if {[microns [$box xMax]] < $die_x2 - 1.0} {
                continue
            }
            lappend blocked [list [expr {[microns [$box yMin]] - $clearance}] \
                [expr {[microns [$box yMax]] + $clearance}]]
        }
    }
}

proc free_slot {y blocked} {
    foreach interval $blocked {
        if {$y >= [lindex $interval 0] && $y <= [lindex $interval 1]} {
            return 0
        }
    }
    return 1
}

set slots {}
foreach {layer step} [list M4 $::env(SLICE_PIN_STEP_M4) M6 $::env(SLICE_PIN_STEP_M6)] {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set index 0
    foreach y [$grid getGridY] {
        set y [microns $y]
        if {$index % $step == 0 && $y > $die_y1 + 1.0 && $y < $die_y2 - 1.0} {
            if {$layer eq "M4" || [free_slot $y $blocked]} {
                lappend slots [list $y $layer]
            }
        }
        incr index
    }
}
set slots [lsort -real -index 0 $slots]

proc take_slot {slots_name y layer} {
    upvar $slots_name slots
    set best -1
    set best_distance 1e9
    for {set i 0} {$i < [llength $slots]} {incr i} {
        lassign [lindex $slots $i] slot_y slot_layer
        if {$slot_layer ne $layer} {
            continue
        }
        set distance [expr {abs($slot_y - $y)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set slot [lindex $slots $best]
    set slots [lreplace $slots $best $best]
    return $slot
}

proc put_pin {name slot} {
    lassign $slot y layer
    lassign [die_box] die_x1 die_y1 die_x2 die_y2
    set length $::env(SLICE_PIN_LENGTH)
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_x2 - $length / 2}] $y] \
        -pin_size [list $length $width] -force_to_die_boundary
}

# SCAN PINS
# Chain k runs through the k-th eighth of the flops from the south, so its
# ends sit at the middle of the k-th eighth of the edge.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
for {set k 0} {$k < $chain_count} {incr k} {
    set y [expr {$die_y1 + ($die_y2 - $die_y1) * ($k + 0.5) / $chain_count}]
    put_pin "scan_in\[$k\]" [take_slot slots $y M4]
    put_pin "scan_out\[$k\]" [take_slot slots $y M4]
}

# OTHER PINS
# The rest sit in one field centred on the edge, in front of the centre band,
# in the order of the groups below and by bit from the south.
set pins [group_pins {clk rst_n slice_id scan_en fill_ vtx_ treq_ px_}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[lsearch -exact $pins $name] < 0 && ![string match scan_in* $name] && ![string match scan_out* $name]} {
        utl::error FLW 920 "pin $name belongs to no pin group"
    }
}

set centre [expr {($die_y1 + $die_y2) / 2}]
set field {}
foreach slot $slots {
    lappend field [list [expr {abs([lindex $slot 0] - $centre)}] $slot]
}
set field [lrange [lsort -real -index 0 $field] 0 [expr {[llength $pins] - 1}]]
set field_slots {}
foreach entry $field {
    lappend field_slots [lindex $entry 1]
}
set field_slots [lsort -real -index 0 $field_slots]
foreach name $pins slot $field_slots {
    put_pin $name $slot
}

puts [format "Pins: %d in the field from %.2f to %.2f um, %d scan pins" [llength $pins] \
    [lindex $field_slots 0 0] [lindex $field_slots end 0] [expr {2 * $chain_count}]]
