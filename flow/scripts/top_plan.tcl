# TOP PLAN
# Slice rows, spine and mesh column, shared by the top's floorplan steps.
source [file join [file dirname [info script]] slice_plan.tcl]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 950 "no master $name is loaded"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Slice rows from the south: row 3 stands on the south edge and each row
# above sits one channel higher, rounded down to the common pitch of the M4
# and M6 tracks, so that the slices' pins fall on the top's tracks.
proc slice_row_bottoms {} {
    lassign [master_size $::env(TOP_SLICE_MASTER)] width height
    set pitch $::env(TOP_TRACK_PITCH)
    set bottoms [list 0.0]
    for {set row 1} {$row < $::env(TOP_SLICE_ROWS)} {incr row} {
        set bottom [expr {[lindex $bottoms 0] + $height + $::env(TOP_CHANNEL)}]
        set bottoms [linsert $bottoms 0 [expr {floor($bottom / $pitch + 1e-6) * $pitch}]]
    }
    return $bottoms
}

proc spine_box {} {
    lassign [master_size $::env(TOP_SLICE_MASTER)] width height
    lassign [die_box] die_x1 die_y1 die_x2 die_y2
    return [list [expr {$die_x1 + $width}] $die_y1 [expr {$die_x2 - $width}] $die_y2]
}
