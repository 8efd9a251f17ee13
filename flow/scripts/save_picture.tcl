read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc picture_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# DEFAULT VIEW
# Cells, macros, pins and regions, without rows, tracks, supply wires and
# blockages, so that the placement shows. Every control that matters is set,
# so that settings kept by an earlier session of the viewer do not carry over.
foreach {control visible} {
    Layers/* true
    Nets/* true
    Instances/* true
    Misc/Instances/Pins true
    Misc/Regions true
    {Misc/Scale bar} true
    Nets/Power false
    Nets/Ground false
    Misc/Instances/Blockages false
    Misc/Instances/Names false
    Rows/* false
    Tracks/* false
    Blockages/* false
} {
    gui::set_display_controls $control visible $visible
}

# SUPPLY
if {[picture_setting PICTURE_SUPPLY 0]} {
    gui::set_display_controls Nets/Power visible true
    gui::set_display_controls Nets/Ground visible true
}

# LAYERS
# PICTURE_LAYERS keep their colours and PICTURE_DIM_LAYERS are drawn in grey.
# Every other layer is left out.
set layers [picture_setting PICTURE_LAYERS ""]
set dim_layers [picture_setting PICTURE_DIM_LAYERS ""]
if {$layers ne "" || $dim_layers ne ""} {
    gui::set_display_controls Layers/* visible false
    foreach layer $layers {
        gui::set_display_controls Layers/$layer visible true
    }
    foreach layer $dim_layers {
        gui::set_display_controls Layers/$layer visible true
        gui::set_display_controls Layers/$layer color [picture_setting PICTURE_DIM_COLOR #3c3c3c]
    }
}

# HIGHLIGHTS
# Each item of PICTURE_HIGHLIGHT is a list of instance name patterns and
# goes to the highlight group of its position, from 0 to 7.
set group 0
foreach patterns [picture_setting PICTURE_HIGHLIGHT ""] {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
    incr group
}
gui::clear_selections

# AREA
# The offscreen viewer has no window to fit, so the area is always given.
# It is PICTURE_AREA (x1 y1 x2 y2 in microns) or else the block with its pins
# and a margin of a twentieth of its width. PICTURE_SCRIPT may replace it
# in the variable area.
set bbox [[ord::get_db_block] getBBox]
set margin [expr {0.05 * [ord::dbu_to_microns [$bbox getDX]]}]
set area [picture_setting PICTURE_AREA [list \
    [expr {[ord::dbu_to_microns [$bbox xMin]] - $margin}] [expr {[ord::dbu_to_microns [$bbox yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$bbox xMax]] + $margin}] [expr {[ord::dbu_to_microns [$bbox yMax]] + $margin}]]]

# ANNOTATIONS
set script [picture_setting PICTURE_SCRIPT ""]
if {$script ne ""} {
    source $script
}

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
