source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
file mkdir $::env(ABSTRACT_DIR)

# RESERVED M6 BANDS
# The gaps in the slice's own M6 obstruction, over each placed slice. Only
# mirroring about the y axis keeps them where the slice's abstract has them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
        utl::error FLW 993 "[$inst getName] is placed [$inst getOrient]"
    }
    set covered {}
    foreach box [[$inst getMaster] getObstructions] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend covered [list [$box yMin] [$box yMax]]
        }
    }
    set covered [lsort -integer -index 0 $covered]
    set bbox [$inst getBBox]
    for {set i 1} {$i < [llength $covered]} {incr i} {
        set y1 [expr {[$bbox yMin] + [lindex $covered [expr {$i - 1}] 1]}]
        set y2 [expr {[$bbox yMin] + [lindex $covered $i 0]}]
        if {$y2 > $y1} {
            lappend bands [list [$bbox xMin] $y1 [$bbox xMax] $y2]
        }
    }
}
if {![llength $bands]} {
    utl::error FLW 994 "no reserved M6 bands found over the slices"
}

proc in_band {x1 y1 x2 y2} {
    foreach band $::bands {
        lassign $band bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# MESH STRAPS
# The bumps land on the M9 straps, and M8 and M9 carry nothing else, so both
# layers go into the abstract as the supply pins themselves. No top metal may
# stand in a reserved band.
set mesh_layers {M8 M9}
set straps [dict create VDD {} VSS {}]
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [via_layers $via]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M6" in $layers && [in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                utl::error FLW 995 "supply net $name has M6 metal in a reserved band"
            }
            if {[$box isVia] || [lindex $layers 0] ni $mesh_layers} {
                continue
            }
            if {![dict exists $straps $name]} {
                utl::error FLW 990 "net $name has metal on [lindex $layers 0]"
            }
            dict lappend straps $name [list [lindex $layers 0] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [via_layers $via]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M6" in $layers && [in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            utl::error FLW 996 "signal net $name has M6 metal in a reserved band"
        }
        foreach layer $layers {
            if {$layer in $mesh_layers} {
                utl::error FLW 991 "signal net $name is routed on $layer"
            }
        }
    }
}
foreach supply {VDD VSS} {
    foreach layer $mesh_layers {
        if {![llength [lsearch -all -index 0 [dict get $straps $supply] $layer]]} {
            utl::error FLW 992 "no $layer straps on $supply"
        }
    }
}

proc write_straps {target boxes} {
    puts $target "    PORT"
    foreach layer {M8 M9} {
        puts $target "      LAYER $layer ;"
        foreach box [lsort -unique [lsearch -all -inline -index 0 $boxes $layer]] {
            puts $target [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lrange $box 1 end]]
        }
    }
    puts $target "    END"
}

# An obstruction rectangle, in microns, less the reserved bands
proc open_bands {x1 y1 x2 y2} {
    set dbu $::dbu
    set edges [list $y1 $y2]
    foreach band $::bands {
        foreach y [list [lindex $band 1] [lindex $band 3]] {
            set y [expr {double($y) / $dbu}]
            if {$y > $y1 && $y < $y2} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -real -unique $edges]
    set rects {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set free [list [list $x1 $x2]]
        foreach band $::bands {
            lassign [lmap value $band {expr {double($value) / $dbu}}] bx1 by1 bx2 by2
            if {$by1 > $bottom || $by2 < $top} {
                continue
            }
            set left {}
            foreach span $free {
                lassign $span fx1 fx2
                if {$bx1 > $fx1} {
                    lappend left [list $fx1 [expr {min($fx2, $bx1)}]]
                }
                if {$bx2 < $fx2} {
                    lappend left [list [expr {max($fx1, $bx2)}] $fx2]
                }
            }
            set free $left
        }
        foreach span $free {
            lassign $span fx1 fx2
            if {$fx2 > $fx1} {
                lappend rects [list $fx1 $bottom $fx2 $top]
            }
        }
    }
    return $rects
}

# LEF
# The writer gives the supply pins only their stubs on the die edge. The
# straps are added to them, and the mesh layers leave the obstruction. M6 is
# obstructed but for the reserved bands over the slices, which stay open for
# the display processor's routes.
set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.full
set source [open $lef.full]
set target [open $lef w]
set pin ""
set done {}
set skip_layer 0
set in_m6 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        puts $target $line
        continue
    }
    if {[dict exists $straps $pin] && [regexp "^\\s*END $pin\\s*$" $line]} {
        write_straps $target [dict get $straps $pin]
        dict set done $pin 1
    }
    if {[regexp {^\s*OBS} $line]} {
        foreach supply {VDD VSS} {
            if {![dict exists $done $supply]} {
                puts $target "  PIN $supply"
                puts $target "    DIRECTION INOUT ;"
                puts $target "    USE [expr {$supply eq "VDD" ? "POWER" : "GROUND"}] ;"
                write_straps $target [dict get $straps $supply]
                puts $target "  END $supply"
            }
        }
        set pin ""
    }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] && $pin eq ""} {
        set skip_layer [expr {$layer in $mesh_layers}]
        set in_m6 [expr {$layer eq "M6"}]
    } elseif {![string match "*RECT*" $line]} {
        set skip_layer 0
        set in_m6 0
    } elseif {$in_m6} {
        regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2
        foreach rect [open_bands $x1 $y1 $x2 $y2] {
            puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        continue
    }
    if {!$skip_layer} {
        puts $target $line
    }
}
close $source
close $target
file delete $lef.full
