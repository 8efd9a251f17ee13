# SLICE PLAN
# Sizes that the slice's floorplan, grid and pin steps share. Every figure
# follows from the die, the bank macro and the settings of flow/warp_slice.

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    utl::error FLW 900 "no site $name is loaded"
}

proc bank_master {} {
    set master [[ord::get_db] findMaster $::env(SLICE_BANK_MASTER)]
    if {$master eq "NULL"} {
        utl::error FLW 901 "no master $::env(SLICE_BANK_MASTER) is loaded"
    }
    return $master
}

# Banks in bank order. The index is the number that follows "bank" in the
# instance name, so gen_bank[5].u_sram.u_macro is bank 5.
proc slice_banks {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SLICE_BANK_MASTER)} {
            continue
        }
        set name [$inst getName]
        if {![regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
            utl::error FLW 902 "bank index not found in $name"
        }
        lappend banks [list $index $inst]
    }
    if {[llength $banks] != 8} {
        utl::error FLW 903 "expected 8 banks, found [llength $banks]"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $banks] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# Two bank rows, flush with the south and north edges
proc bank_rows {} {
    lassign [die_box] x1 y1 x2 y2
    set bank_height [microns [[bank_master] getHeight]]
    return [list [list $y1 [expr {$y1 + $bank_height}]] [list [expr {$y2 - $bank_height}] $y2]]
}

# Six reserved M6 bands, three over each bank row. Together they take a third
# of the die height, so each is a sixth of that third.
proc m6_bands {} {
    lassign [die_box] x1 y1 x2 y2
    set band [expr {($y2 - $y1) / 18.0}]
    set bands {}
    foreach row [bank_rows] {
        lassign $row row_bottom row_top
        set row_height [expr {$row_top - $row_bottom}]
        foreach share {1 3 5} {
            set centre [expr {$row_bottom + $row_height * $share / 6.0}]
            lappend bands [list [expr {$centre - $band / 2}] [expr {$centre + $band / 2}]]
        }
    }
    return $bands
}

# The rest of the height carries slice M6 straps
proc m6_strap_zones {} {
    lassign [die_box] x1 y1 x2 y2
    set zones {}
    set bottom $y1
    foreach band [m6_bands] {
        lappend zones [list $bottom [lindex $band 0]]
        set bottom [lindex $band 1]
    }
    lappend zones [list $bottom $y2]
    return $zones
}

# Pins by group, in the order of the groups, each bus by bit. A group that
# ends in an underscore takes every port of that prefix, by name.
proc group_pins {groups} {
    set pins {}
    foreach group $groups {
        set buses {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> bus bit]} {
                continue
            }
            set wanted [expr {[string match *_ $group] ? [string match ${group}* $bus] : $bus eq $group}]
            if {$wanted} {
                dict lappend buses $bus [list [expr {$bit eq "" ? 0 : $bit}] $name]
            }
        }
        dict for {bus bits} $buses {
            foreach bit [lsort -integer -index 0 $bits] {
                lappend pins [lindex $bit 1]
            }
        }
    }
    return $pins
}
