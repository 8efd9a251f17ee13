# UNITS
# A register belongs to the unit named first in its instance name, and a gate
# to the unit of the first register that its output reaches. An inverter or
# buffer right after a register stays with that register instead: the flops
# give QN alone, and the inverter that restores a bus bit often fans out to
# stages in several regions, so the first of them would pull it away from
# its driver. Returns a dict of instance name to unit.
proc unit_map {} {
    set block [ord::get_db_block]
    set unit_of [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        regexp {^([^.]+)} [$inst getName] -> unit
        dict set unit_of [$inst getName] $unit
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [list [$iterm getNet] $unit]
            }
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set unit [dict get $unit_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$iterm getNet] getITerms] {
                set gate [$sink getInst]
                if {[dict exists $unit_of [$gate getName]] ||
                    ![string match {INV*} [[$gate getMaster] getName]] &&
                    ![string match {BUF*} [[$gate getMaster] getName]]} {
                    continue
                }
                dict set unit_of [$gate getName] $unit
            }
        }
    }

    for {set i 0} {$i < [llength $frontier]} {incr i} {
        lassign [lindex $frontier $i] net unit
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $unit_of [$inst getName]] ||
                [[$inst getMaster] isBlock]} {
                continue
            }
            dict set unit_of [$inst getName] $unit
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend frontier [list [$input getNet] $unit]
                }
            }
        }
    }
    return $unit_of
}

# Cell area of each unit
proc unit_areas {unit_of} {
    set areas [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![dict exists $unit_of [$inst getName]]} {
            continue
        }
        set unit [dict get $unit_of [$inst getName]]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[dict exists $areas $unit]} {
            set area [expr {$area + [dict get $areas $unit]}]
        }
        dict set areas $unit $area
    }
    return $areas
}

# Cell area of the units that match any of the patterns
proc units_area {patterns areas} {
    set total 0.0
    dict for {unit area} $areas {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                set total [expr {$total + $area}]
                break
            }
        }
    }
    return $total
}

# Cells of the units that match any of the patterns, into an inclusive region
proc unit_region {name box patterns unit_of} {
    set block [ord::get_db_block]
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {![dict exists $unit_of [$inst getName]]} {
            continue
        }
        set unit [dict get $unit_of [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    return $members
}
