proc setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# TIMING_MODE is func, shift or layout. The layout flow uses layout, which is func with scan_en
# left free, so that the shift paths between scan flops also get hold repair.
set mode [setting TIMING_MODE func]
set tree_built [setting clock_tree_built 0]
set_cmd_units -time ps -capacitance fF

# CLOCK
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODES
if {$mode eq "func"} {
    # func: scan flops load their data pins and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift: scan flops load scan data and every clock gate is held open
    set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
# Timing views are written with SDC_NO_DRIVERS set, since a view would count the
# driver of the clock port into every arc.
if {![setting SDC_NO_DRIVERS 0]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank macros have a typical view only, so their delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The layout flow reads a copy of this file from its results folder, so the budgets
# are also looked for under CONSTRAINTS_DIR.
set budgets [file join [file dirname [info script]] warp_slice_budgets.tcl]
if {![file exists $budgets]} {
    set budgets [file join [setting CONSTRAINTS_DIR constraints] warp_slice_budgets.tcl]
}
source $budgets
