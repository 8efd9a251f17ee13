# TAP BALANCE
# The tree builder balances the registers under each tap, but not one tap
# against another, and the taps' trees came out up to 57 ps apart at SS. The
# port budgets count from the mean arrival over every row, so the fabric
# registers of row 0 then sat ahead of it and their inputs missed setup. Each
# tap that is early on the latest one gets repeaters in front of it, one at a
# time, while that brings its mean arrival closer to the latest. The final
# step trims them again on extracted parasitics (top_hold_eco.tcl).
source [file join [file dirname [info script]] clock_leaves.tcl]

set_propagated_clock [all_clocks]
set tap_tolerance $::env(TOP_TAP_TOLERANCE)

estimate_parasitics -placement
set means [tap_means]
puts "Tap means before balance, ps: [lmap mean $means {format %.1f $mean}]"
set latest [tcl::mathfunc::max {*}$means]
for {set row 0} {$row < [llength $means]} {incr row} {
    set index 0
    while {$latest - [lindex $means $row] > $tap_tolerance && $index < $::env(TOP_TAP_MAX_REPEATERS)} {
        add_tap_repeater $row
        set before [lindex $means $row]
        estimate_parasitics -placement
        set means [tap_means]
        set after [lindex $means $row]
        # A repeater that overshoots by more than the gap it closes goes again
        if {$after - $latest > $latest - $before} {
            remove_tap_repeater $row
            estimate_parasitics -placement
            set means [tap_means]
            break
        }
        incr index
    }
    puts [format "Tap clk_tap_row%d: %d repeaters, mean %.1f ps against %.1f" $row $index \
        [lindex $means $row] $latest]
}
puts "Tap means after balance, ps: [lmap mean $means {format %.1f $mean}]"
