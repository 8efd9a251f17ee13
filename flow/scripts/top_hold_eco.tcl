# TIMING ECO ON THE ROUTED TOP
# The routed repair prices most nets quickly, and left the fabric inputs'
# hold at FF about 20 ps short of what exact extraction reads, and their setup
# at SS up to 8 ps short. Setup and then hold are repaired once more here on
# exact parasitics, with the constraints read after them, and only the new and
# moved cells' nets are routed again.
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

define_process_corner -ext_model_index 0 X
eco_extract eco_before
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
puts "hold ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Cell places before the ECO
set ::eco_places {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_places [$inst getName] [$inst getLocation]
}

# Filler masters, to fill again after the ECO
set ::eco_fillers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set ::eco_fillers $master 1
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -max_buffer_percent 1
detailed_placement
check_placement -verbose

# Nets of new and moved cells lose their wires
set ::eco_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_places $name] && [dict get $::eco_places $name] eq [$inst getLocation]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::eco_nets [$net getName] $net
        }
    }
}
foreach net [dict values $::eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold ECO: [dict size $::eco_nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement [dict keys $::eco_fillers]
global_connect
check_placement -verbose

eco_extract eco_after
puts "hold ECO: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
