read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and regions, without rows, tracks, supply wires and
# blockages, so that the placement shows
set options {}
foreach {control visible} {
    Nets/Power false
    Nets/Ground false
    Misc/Instances/Blockages false
    Rows/* false
    Tracks/Pref false
    {Tracks/Non Pref} false
    Blockages/Placement false
    Blockages/Routing false
    Misc/Instances/Names false
    Misc/Regions true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
