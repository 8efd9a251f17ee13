source [file join [file dirname [info script]] top_plan.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# DIE
# Four slice rows a side with their channels, and the spine between the
# left slices (R0) and the right ones (MY). The spine holds the mesh column
# with a strip on each side for the memories' pin escapes, as wide as the
# slice's bank pin channels: with 13 um strips (a 60 um spine) the global
# route overflowed there by 11,500 tracks. The height is rounded up to whole
# cell rows.
lassign [master_size $::env(TOP_SLICE_MASTER)] slice_width slice_height
lassign [master_size $::env(TOP_MESH_MASTER)] mesh_width mesh_height
set site [find_site $::env(PLACE_SITE)]
set site_width [microns [$site getWidth]]
set spine_width [expr {$mesh_width + 2 * $::env(TOP_MESH_STRIP)}]
set width [expr {2 * $slice_width + $spine_width}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set row_height [microns [$site getHeight]]
set height [expr {[lindex [slice_row_bottoms] 0] + $slice_height}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Top outline: %.3f x %.3f um, slices %.3f x %.3f um, spine %.3f um" \
    $width $height $slice_width $slice_height [expr {$width - 2 * $slice_width}]]

# SCAN INPUT BUFFERS
# The chain stitch finds the scan inputs of the flops with an asynchronous
# clear by these buffers' names, so no repair may remove or resize them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_scan_input [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
