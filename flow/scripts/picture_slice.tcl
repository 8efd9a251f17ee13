source [file join [file dirname [info script]] slice_plan.tcl]

# M6 BANDS
# The supply straps are the slice's supply pins, so highlighting every pin
# sets the straps apart from the signal wires in the bands.
lassign [die_box] die_x1 die_y1 die_x2 die_y2
foreach band [m6_bands] {
    lassign $band y1 y2
    gui::add_ruler [expr {$die_x1 + 2.0}] $y1 [expr {$die_x1 + 2.0}] $y2
}
select -type BTerm -name * -highlight 1
gui::clear_selections

# PIN EDGE
set pin_y1 $die_y2
set pin_y2 $die_y1
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set pin_y1 [expr {min($pin_y1, [microns [$box yMin]])}]
    set pin_y2 [expr {max($pin_y2, [microns [$box yMax]])}]
}
gui::add_ruler [expr {$die_x2 - 3.0}] $pin_y1 [expr {$die_x2 - 3.0}] $pin_y2 pins
