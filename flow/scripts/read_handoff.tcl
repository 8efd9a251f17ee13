# READ BACK
# Each level's LEF and Liberty in a session of the open tools
set failures 0
read_lef $::env(TECH_LEF)
foreach level {warp_slice skoll_warp} {
    set folder $::env(HANDOFF_DIR)/$level
    read_lef $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        puts "FAIL $level: no macro read from $folder/$level.lef"
        incr failures
        continue
    }
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr layers [[$box getTechLayer] getName]
                }
            }
            lappend supplies "[$mterm getName] ($layers)"
        }
    }
    puts [format "%s: LEF read, %.3f x %.3f um, %d pins, supplies %s" $level \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        [llength [$master getMTerms]] [join $supplies ", "]]

    foreach corner {slow typical fast} {
        read_liberty $folder/${level}_$corner.lib
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {![llength $cell]} {
            puts "FAIL $level: no cell $level in ${level}_$corner.lib"
            incr failures
            continue
        }
        puts "$level: ${level}_$corner.lib read, cell [get_name $cell],\
            [llength [get_lib_pins -quiet ${level}_$corner/$level/*]] ports"
    }
}
if {$failures} {
    exit 1
}
