# TIMING ECO ON THE ROUTED TOP
# The routed repair prices most nets quickly, and left the fabric inputs'
# hold at FF about 20 ps short of what exact extraction reads, and their setup
# at SS up to 8 ps short. The taps are trimmed first, then setup and hold are
# repaired once more on exact parasitics, with the constraints read after
# each step, and only the new and moved cells' nets are routed again.
source [file join [file dirname [info script]] clock_leaves.tcl]

proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC)
}

proc eco_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# Nets of new and moved cells, and the nets named, lose their wires and are
# routed again.
proc eco_route {places nets stem} {
    set block [ord::get_db_block]
    set eco_nets {}
    foreach net $nets {
        dict set eco_nets [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set eco_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $eco_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO route $stem: [dict size $eco_nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -verbose 1
}

define_process_corner -ext_model_index 0 X
eco_extract eco_before
puts "hold ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

remove_fillers

# TAP TRIM
# The tree step balanced the taps on placement estimates, and after routing
# the row means still came up to 25 ps apart. Here every tap may lose the
# repeaters it has or gain more, up to the limit, and the plan is the
# combination that gives the smallest spread of the row means, with the
# fewest changes among equals. Rows 0 and 3 mirror each other on the spine
# and often tie at the early end, where a move of one row at a time would
# stop since neither row alone narrows the spread. Each change is judged by
# the delay that a repeater adds in this layout, and the result is read again
# on the routed wires. A repeater is a step of about 24 ps at SS, so a spread
# of up to half that can remain.
set means [tap_means]
puts "Tap means on extracted parasitics, ps: [lmap mean $means {format %.1f $mean}]"
set block [ord::get_db_block]
set steps {}
set repeater_counts {}
for {set row 0} {$row < [llength $means]} {incr row} {
    set repeaters [tap_repeaters $row]
    lappend repeater_counts [llength $repeaters]
    if {[llength $repeaters]} {
        set last [lindex $repeaters 0]
        lappend steps [expr {[get_property [get_pins clk_tap_row${row}_buffer/A] arrival_max_rise] - \
            [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    }
}
set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 20.0}]
puts [format "Tap trim: a repeater adds %.1f ps" $step]

proc mean_spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Every combination, counted like an odometer from each row's lowest change
set lowest [lmap count $repeater_counts {expr {-$count}}]
set highest [lmap count $repeater_counts {expr {$::env(TOP_TAP_MAX_REPEATERS) - $count}}]
set trial $lowest
set changes [lrepeat [llength $means] 0]
set best_spread [mean_spread $means]
set best_moves 0
while {1} {
    set planned [lmap mean $means change $trial {expr {$mean + $change * $step}}]
    set spread [mean_spread $planned]
    set moves [tcl::mathop::+ {*}[lmap change $trial {expr {abs($change)}}]]
    set within [expr {$spread <= $::env(TOP_TAP_TOLERANCE)}]
    set best_within [expr {$best_spread <= $::env(TOP_TAP_TOLERANCE)}]
    if {($within && (!$best_within || $moves < $best_moves)) ||
        (!$within && !$best_within && ($spread < $best_spread - 0.05 ||
                                       (abs($spread - $best_spread) <= 0.05 && $moves < $best_moves)))} {
        set changes $trial
        set best_spread $spread
        set best_moves $moves
    }
    set row 0
    while {$row < [llength $trial] && [lindex $trial $row] == [lindex $highest $row]} {
        lset trial $row [lindex $lowest $row]
        incr row
    }
    if {$row == [llength $trial]} {
        break
    }
    lset trial $row [expr {[lindex $trial $row] + 1}]
}
puts [format "Tap trim: planned spread %.1f ps, from %.1f" $best_spread [mean_spread $means]]
puts "Tap trim: repeaters by row [join $changes { }]"

if {[lsearch -not -exact $changes 0] >= 0} {
    set places [eco_places]
    set trim_nets {}
    global_route -start_incremental
    for {set row 0} {$row < [llength $changes]} {incr row} {
        for {set count 0} {$count < abs([lindex $changes $row])} {incr count} {
            if {[lindex $changes $row] > 0} {
                add_tap_repeater $row
            } else {
                lappend trim_nets [remove_tap_repeater $row]
            }
        }
    }
    if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
        source $::env(TRUNK_LAYERS_TCL)
    }
    detailed_placement
    check_placement -verbose
    eco_route $places $trim_nets tap_trim
    eco_extract eco_trim
    puts "Tap means after trim, ps: [lmap mean [tap_means] {format %.1f $mean}]"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# SETUP AND HOLD
# The clk input ports count their budgets from the register nearest the mean
# clock arrival. The top alone counts its own registers only, while timed flat
# the hierarchy also counts the slices' registers, which come earlier, so flat
# timing reads the hold of these inputs worse than the top alone (by 12.8 ps
# at FF in the release 1.1 build of 143b672, against 8.7 ps before the tap
# trim). For the hold repair alone, their minimum input delay comes
# ECO_INPUT_HOLD_MARGIN earlier, and the constraints are read again after it.
set places [eco_places]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 1
set eco_inputs [get_ports -filter "direction == input" {fab_* pix_* scan_en scan_in*}]
set eco_inputs [delete_from_list $eco_inputs [get_ports {scan_in[68]}]]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(ECO_INPUT_HOLD_MARGIN)}] $eco_inputs
puts "hold ECO: [llength $eco_inputs] clk inputs repaired with $::env(ECO_INPUT_HOLD_MARGIN) ps more hold margin"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
    -max_buffer_percent 1
read_sdc $::env(LEVEL_SDC)
detailed_placement
check_placement -verbose
eco_route $places {} eco

# The fill step's whole list, since a moved cell can leave a gap beside an
# RVT clock gate where no RVT filler stood before
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

eco_extract eco_after
puts "hold ECO: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
