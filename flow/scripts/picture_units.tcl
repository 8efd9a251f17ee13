source [file join [file dirname [info script]] top_plan.tcl]
source [file join [file dirname [info script]] units.tcl]

# SPINE MODULES
# Highlight group, the colour that the viewer gives that group, module, and
# the units that are its instances. The dark colours go to the small units
# and to the mesh, whose memories stand out on their own. A macro belongs to
# the unit named first in its instance name.
set modules {
    3 #ff00ff spine_pipe         u_*_pipe*
    0 #00ff00 spine_csr          u_csr
    1 #ffff00 spine_req_arb      u_req_arb
    2 #00ffff spine_fill_router  u_fill_router
    7 #0000ff spine_mesh         u_mesh
    4 #ff0000 spine_vertex_bcast u_vtx_bcast_*
    5 #008000 spine_out_collect  u_collect_*
    6 #800080 reset_sync         u_*rst_sync
}

set unit_of [unit_map]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name]} {
        set unit [dict get $unit_of $name]
    } elseif {[[$inst getMaster] isBlock]} {
        regexp {^([^.]+)} $name -> unit
    } else {
        continue
    }
    foreach {group color module pattern} $modules {
        if {[string match $pattern $unit]} {
            gui::highlight_inst $name $group
            break
        }
    }
}

# AREA
# The spine and a strip of every slice row, wide enough for the names
lassign [die_box] die_x1 die_y1 die_x2 die_y2
lassign [spine_box] spine_x1 spine_y1 spine_x2 spine_y2
set strip 80.0
set area [list [expr {$spine_x1 - $strip}] [expr {$die_y1 - 5.0}] [expr {$spine_x2 + $strip}] [expr {$die_y2 + 5.0}]]

# LEGEND
set y [expr {$die_y2 - 10.0}]
foreach {group color module pattern} $modules {
    add_label -position [list [expr {$spine_x1 - $strip + 3.0}] $y] -anchor "left center" -color $color -size 12 $module
    set y [expr {$y - 9.0}]
}

# REGION NAMES
foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list [expr {[microns [$box xMax]] + 2.0}] $y] -anchor "left center" -color white -size 11 \
            [$region getName]
    }
}
