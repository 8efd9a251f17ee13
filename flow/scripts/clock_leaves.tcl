# Leaves under a clock net, through buffers and clock gates
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend leaves $iterm
            }
        }
    }
    return $leaves
}

# Mean late arrival at the registers under each tap, in ps, on the
# parasitics that the session holds
proc tap_means {} {
    set block [ord::get_db_block]
    set means {}
    for {set row 0} {[$block findNet clk_tap_row$row] ne "NULL"} {incr row} {
        set sum 0.0
        set count 0
        foreach iterm [clock_leaves [$block findNet clk_tap_row$row]] {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [$master isBlock]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
        lappend means [expr {$sum / $count}]
    }
    return $means
}

# TAP REPEATERS
# Repeaters in front of a tap form a chain from the trunk, and the newest
# drives the tap. They are added and taken out next to the tap, so that the
# trunk's long wire keeps its pins where it can.
proc tap_repeaters {row} {
    set block [ord::get_db_block]
    set repeaters {}
    set driver [[[[$block findInst clk_tap_row${row}_buffer] findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clk_tap_row${row}_delay* [[$driver getInst] getName]]} {
        lappend repeaters [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return $repeaters
}

proc add_tap_repeater {row} {
    set block [ord::get_db_block]
    set tap [$block findInst clk_tap_row${row}_buffer]
    set input [$tap findITerm A]
    set index 0
    while {[$block findNet clk_tap_row${row}_delay$index] ne "NULL"} {
        incr index
    }
    unset_dont_touch [get_cells [$tap getName]]
    set feed [$input getNet]
    set name clk_tap_row${row}_delay$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {[$feed getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$feed getNonDefaultRule]
    }
    $input disconnect
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $input connect $net
    set_dont_touch [get_cells [$tap getName]]
    set count [llength [tap_repeaters $row]]
    lassign [$tap getLocation] x y
    $inst setLocation $x [expr {$y + [[$tap getMaster] getHeight] * (($count % 2) ? -1 : 1) * (($count + 1) / 2)}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_buffer]
    return $inst
}

# Takes out the repeater that drives the tap and returns the net that now
# feeds the tap.
proc remove_tap_repeater {row} {
    set block [ord::get_db_block]
    set tap_input [[$block findInst clk_tap_row${row}_buffer] findITerm A]
    set inst [[[$tap_input getNet] getFirstOutput] getInst]
    set output [[$inst findITerm Y] getNet]
    set feed [[$inst findITerm A] getNet]
    unset_dont_touch [get_cells clk_tap_row${row}_buffer]
    unset_dont_touch [get_cells [$inst getName]]
    $tap_input disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $tap_input connect $feed
    set_dont_touch [get_cells clk_tap_row${row}_buffer]
    return $feed
}
