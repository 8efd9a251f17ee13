source [file join [file dirname [info script]] top_plan.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [die_box] die_x1 die_y1 die_x2 die_y2
lassign [master_size $::env(TOP_SLICE_MASTER)] slice_width slice_height

# SLICES
# u_slice_l<row> on the west edge as drawn, u_slice_r<row> on the east edge
# mirrored, so that both face the spine. Row 0 is at the north.
set bottoms [slice_row_bottoms]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} {
        continue
    }
    if {![regexp {_([lr])([0-9]+)$} [$inst getName] -> side row]} {
        utl::error FLW 951 "no side and row in the slice name [$inst getName]"
    }
    set y [lindex $bottoms $row]
    if {$side eq "l"} {
        place_macro -macro_name [$inst getName] -location [list $die_x1 $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$die_x2 - $slice_width}] $y] \
            -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
    lappend slices $inst
}

# MESH COLUMN
# The four mesh memories stand in one column at the middle of the spine, the
# left eye's two to the north with pins west, the right eye's with pins east.
lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2
lassign [master_size $::env(TOP_MESH_MASTER)] mesh_width mesh_height
set meshes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_MESH_MASTER)} {
        continue
    }
    if {![regexp {eye[^0-9]*([0-9]+).*half[^0-9]*([0-9]+)} [$inst getName] -> eye half]} {
        utl::error FLW 952 "no eye and half in the mesh name [$inst getName]"
    }
    lappend meshes [list [expr {2 * $eye + $half}] $eye $inst]
}
set pitch $::env(TOP_TRACK_PITCH)
set column_x [expr {($spine_x1 + $spine_x2 - $mesh_width) / 2}]
set step [expr {ceil($mesh_height / $pitch) * $pitch}]
set column_bottom [expr {floor(($die_y1 + $die_y2 - [llength $meshes] * $step) / 2 / $pitch) * $pitch}]
foreach entry [lsort -integer -index 0 $meshes] {
    lassign $entry position eye inst
    set y [expr {$column_bottom + ([llength $meshes] - 1 - $position) * $step}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] \
        -orientation [expr {$eye == 0 ? "R0" : "MY"}] -exact
    $inst setPlacementStatus FIRM
}

# RESERVED M6 BANDS
# The slices leave their M6 bands open in the abstract. The top keeps them
# free as well: each gap between the slice's M6 obstructions becomes a
# routing blockage over the placed slice.
set m6 [$tech findLayer M6]
foreach inst $slices {
    set covered {}
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq $m6} {
            lappend covered [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set covered [lsort -real -index 0 $covered]
    set bbox [$inst getBBox]
    for {set i 1} {$i < [llength $covered]} {incr i} {
        set band_y1 [expr {[microns [$bbox yMin]] + [lindex $covered [expr {$i - 1}] 1]}]
        set band_y2 [expr {[microns [$bbox yMin]] + [lindex $covered $i 0]}]
        if {$band_y2 > $band_y1} {
            odb::dbObstruction_create $block $m6 [$bbox xMin] [dbu $band_y1] [$bbox xMax] [dbu $band_y2]
        }
    }
}

# CHANNELS
# The channels between slice rows carry wires only. Rows there are too short
# for taps, so outside the spine they are taken out.
set site [find_site $::env(PLACE_SITE)]
set site_width [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside_slice_rows 0
    foreach bottom $bottoms {
        if {[$box yMax] > [dbu $bottom] && [$box yMin] < [dbu [expr {$bottom + $slice_height}]]} {
            set inside_slice_rows 1
        }
    }
    if {$inside_slice_rows} {
        continue
    }
    set x1 [expr {int(ceil(double([dbu $spine_x1] - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
    set sites [expr {([dbu $spine_x2] - $x1) / $site_width}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x1 $y $orient HORIZONTAL $sites $site_width
}

foreach inst [concat $slices [lmap entry $meshes {lindex $entry 2}]] {
    lassign [$inst getLocation] x y
    puts [format "Macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
}
