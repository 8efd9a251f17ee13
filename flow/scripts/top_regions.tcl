source [file join [file dirname [info script]] top_plan.tcl]
source [file join [file dirname [info script]] units.tcl]

# SPINE REGIONS
# The spine's port units go to their ends and the stages that drive or
# sample slice pins beside their slice row, as the latency tables put them.
# The fill bus stage and the mesh write stage sit at mid-spine, beside the
# mesh memories. Other stages between these anchors, and the mesh units,
# which their memories hold in place, are left to the placer. A region
# shuts out every cell that is not its own, timing repair's buffers too, so
# none spans the memory column, the one passage past it. Each region is as
# tall as its cells need at the set density.
lassign [die_box] die_x1 die_y1 die_x2 die_y2
lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2
lassign [master_size $::env(TOP_SLICE_MASTER)] slice_width slice_height
lassign [master_size $::env(TOP_MESH_MASTER)] mesh_width mesh_height
set spine_width [expr {$spine_x2 - $spine_x1}]
set unit_of [unit_map]
set unit_area [unit_areas $unit_of]

proc region_height {patterns unit_area width} {
    set area [units_area $patterns $unit_area]
    return [expr {max($::env(TOP_REGION_MIN_HEIGHT), $area / $width / $::env(TOP_REGION_DENSITY))}]
}

set north {u_csr u_req_arb u_fill_router u_rst_sync u_port_rst_sync u_reg_rst_sync u_rst_pipe_n}
set south {u_collect_l u_collect_r u_pix_rst_sync u_rst_pipe_s}
set middle {u_fill_pipe_mid u_mesh_pipe_mid}

set regions {}
set height [region_height $north $unit_area $spine_width]
lappend regions spine_north [list $spine_x1 [expr {$die_y2 - $height}] $spine_x2 $die_y2] $north
set height [region_height $south $unit_area $spine_width]
lappend regions spine_south [list $spine_x1 $die_y1 $spine_x2 [expr {$die_y1 + $height}]] $south

# Mid-spine is the channel between the two middle slice rows. The mesh
# column stands there, so only the strips on either side of it hold cells.
set bottoms [slice_row_bottoms]
set lower_row [expr {$::env(TOP_SLICE_ROWS) / 2}]
set centre [expr {([lindex $bottoms $lower_row-1] + [lindex $bottoms $lower_row] + $slice_height) / 2}]
set height [region_height $middle $unit_area [expr {$spine_width - $mesh_width}]]
lappend regions spine_mid [list $spine_x1 [expr {$centre - $height / 2}] $spine_x2 [expr {$centre + $height / 2}]] $middle

set row 0
foreach bottom $bottoms {
    set stages [list u_rst_pipe_row$row u_fill_pipe_row$row u_vtx_pipe_?$row u_vcr_pipe_?$row \
        u_treq_pipe_?$row u_trdy_pipe_?$row u_px_pipe1_?$row u_gnt_pipe1_?$row]
    set pins [expr {$bottom + $slice_height / 2}]
    set height [region_height $stages $unit_area $spine_width]
    lappend regions spine_row$row [list $spine_x1 [expr {$pins - $height / 2}] $spine_x2 [expr {$pins + $height / 2}]] $stages
    incr row
}

foreach {name box patterns} $regions {
    lassign $box x1 y1 x2 y2
    set members [unit_region $name $box $patterns $unit_of]
    puts [format "Region %s: %d cells, %.0f um2 in %.1f to %.1f by %.1f to %.1f um" $name $members \
        [units_area $patterns $unit_area] $x1 $x2 $y1 $y2]
}
