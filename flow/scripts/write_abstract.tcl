source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slice_plan.tcl]
load_design 6_final.odb 6_final.sdc
file mkdir $::env(ABSTRACT_DIR)

# LEF
# Every layer up to M6 is closed over the slice but for the reserved M6
# bands, which stay open for the display processor's routes over the slice.
set lef $::env(ABSTRACT_DIR)/warp_slice.lef
write_abstract_lef -bloat_occupied_layers $lef.full
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set source [open $lef.full]
set target [open $lef w]
set in_obstruction 0
set in_m6 0
while {[gets $source line] >= 0} {
    if {[string match "*OBS*" $line]} {
        set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set in_m6 [expr {$layer eq "M6"}]
        puts $target $line
        if {$in_m6} {
            foreach zone [m6_strap_zones] {
                lassign $zone y1 y2
                puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" $die_x1 $y1 $die_x2 $y2]
            }
        }
        continue
    }
    if {$in_m6 && [string match "*RECT*" $line]} {
        continue
    }
    if {[string match "*END*" $line]} {
        set in_m6 0
    }
    puts $target $line
}
close $source
close $target
file delete $lef.full
