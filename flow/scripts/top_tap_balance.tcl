# TAP BALANCE
# The tree builder balances the registers under each tap, but not one tap
# against another, and the taps' trees came out up to 57 ps apart at SS. The
# port budgets count from the mean arrival over every row, so the fabric
# registers of row 0 then sat ahead of it and their inputs missed setup. Each
# tap that is early on the latest one gets repeaters in front of it, one at a
# time, while that brings its mean arrival closer to the latest.
source [file join [file dirname [info script]] clock_leaves.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tap_tolerance $::env(TOP_TAP_TOLERANCE)

proc tap_means {} {
    estimate_parasitics -placement
    set means {}
    for {set row 0} {[[ord::get_db_block] findNet clk_tap_row$row] ne "NULL"} {incr row} {
        set sum 0.0
        set count 0
        foreach iterm [clock_leaves [[ord::get_db_block] findNet clk_tap_row$row]] {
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

# A repeater goes between the tap buffer and the net that feeds it.
proc add_tap_repeater {row index} {
    set block [ord::get_db_block]
    set tap [$block findInst clk_tap_row${row}_buffer]
    set input [$tap findITerm A]
    unset_dont_touch [get_cells [$tap getName]]
    set feed [$input getNet]
    set name clk_tap_row${row}_delay$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $input connect $net
    set_dont_touch [get_cells [$tap getName]]
    lassign [$tap getLocation] x y
    $inst setLocation $x [expr {$y + [[$tap getMaster] getHeight] * (($index % 2) ? 1 : -1) * (($index + 1) / 2)}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_buffer]
    return $inst
}

set means [tap_means]
puts "Tap means before balance, ps: [lmap mean $means {format %.1f $mean}]"
set latest [tcl::mathfunc::max {*}$means]
for {set row 0} {$row < [llength $means]} {incr row} {
    set index 0
    while {$latest - [lindex $means $row] > $tap_tolerance && $index < $::env(TOP_TAP_MAX_REPEATERS)} {
        set inst [add_tap_repeater $row $index]
        set before [lindex $means $row]
        set means [tap_means]
        set after [lindex $means $row]
        # A repeater that overshoots by more than the gap it closes goes again
        if {$after - $latest > $latest - $before} {
            set output [[$inst findITerm Y] getNet]
            set feed [[$inst findITerm A] getNet]
            set tap_input [[$block findInst clk_tap_row${row}_buffer] findITerm A]
            unset_dont_touch [get_cells clk_tap_row${row}_buffer]
            unset_dont_touch [get_cells [$inst getName]]
            $tap_input disconnect
            [$inst findITerm A] disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            $tap_input connect $feed
            set_dont_touch [get_cells clk_tap_row${row}_buffer]
            set means [tap_means]
            break
        }
        incr index
    }
    puts [format "Tap clk_tap_row%d: %d repeaters, mean %.1f ps against %.1f" $row $index \
        [lindex $means $row] $latest]
}
puts "Tap means after balance, ps: [lmap mean $means {format %.1f $mean}]"
