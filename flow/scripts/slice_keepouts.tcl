source [file join [file dirname [info script]] slice_plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [die_box] die_x1 die_y1 die_x2 die_y2

# RESERVED M6 BANDS
# The display processor routes through these bands, so the slice leaves them
# free of wires as well as straps.
set m6 [$tech findLayer M6]
foreach band [m6_bands] {
    lassign $band y1 y2
    odb::dbObstruction_create $block $m6 [dbu $die_x1] [dbu $y1] [dbu $die_x2] [dbu $y2]
}
