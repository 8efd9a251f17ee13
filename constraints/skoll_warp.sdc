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

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODES
if {$mode eq "func"} {
    # func: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    # func: scan flops load their data pins and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift: reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    # shift: both resets are held inactive while the chains shift
    set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
    # shift: scan flops load scan data and every clock gate is held open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # layout: reset synchronizers in use, as in func
    set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVE AND LOAD
# Timing views are written with SDC_NO_DRIVERS set, since a view would count the
# driver of the clock port into every arc.
if {![setting SDC_NO_DRIVERS 0]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
if {$mode ne "shift"} {
    set_load 5 [get_ports -filter "direction == output" pix_*]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The mesh macros have a typical view only, so their delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl

# CLK: FABRIC PORT
set clk_edge [at_mean_arrival clk]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$clk_edge -max 500 $fabric_inputs
set_input_delay {*}$clk_edge -min 0 $fabric_inputs
set_output_delay {*}$clk_edge -max 500 $fabric_outputs
set_output_delay {*}$clk_edge -min 0 $fabric_outputs

# CLK: PIXEL PORTS
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$clk_edge -max 360 $pixel_inputs
set_input_delay {*}$clk_edge -min 0 $pixel_inputs
set_output_delay {*}$clk_edge -max 360 $pixel_outputs
set_output_delay {*}$clk_edge -min 0 $pixel_outputs

# CLK: SCAN CHAINS
set register_scan_in [get_ports {scan_in[68]}]
set register_scan_out [get_ports {scan_out[68]}]
set scan_inputs [concat [get_ports scan_en] [delete_from_list [get_ports scan_in*] $register_scan_in]]
set scan_outputs [delete_from_list [get_ports scan_out*] $register_scan_out]
set_input_delay {*}$clk_edge -max 4000 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max 4000 $scan_outputs
set_output_delay {*}$clk_edge -min 0 $scan_outputs
if {$mode eq "func"} {
    # Chain starts and ends carry only shift data. With scan_en held at 0 every
    # scan flop loads its functional input, so func keeps their hold check alone.
    set_false_path -setup -from $scan_inputs
    # Chain ends carry only shift data, so func keeps their hold check alone.
    set_false_path -setup -to $scan_outputs
} elseif {$mode eq "layout"} {
    # Shift paths meet setup at the shift period, so layout repairs only their hold.
    set_false_path -setup -from $scan_inputs
    # Shift paths meet setup at the shift period, so layout repairs only their hold.
    set_false_path -setup -to $scan_outputs
}

# REG_CLK: REGISTER PORT
set reg_clk_edge [at_mean_arrival reg_clk]
set register_inputs [get_ports -filter "direction == input" csr_*]
set register_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_clk_edge -max 4500 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set_output_delay {*}$reg_clk_edge -max 4500 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# REG_CLK: SCAN CHAIN
set_input_delay {*}$reg_clk_edge -max 4000 $register_scan_in
set_input_delay {*}$reg_clk_edge -min 0 $register_scan_in
set_output_delay {*}$reg_clk_edge -max 4000 $register_scan_out
set_output_delay {*}$reg_clk_edge -min 0 $register_scan_out

# RESETS
# Both resets assert asynchronously, so they are bounded to one clk period at the registers
# and not timed for hold. The bound ends at registers because in func a reset also reaches the
# synchronizers' test bypass gates, where test_mode stops it.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] \
    -to [concat [all_registers -data_pins] [all_registers -async_pins]]
# Both resets assert asynchronously, so they are bounded to one clk period and not timed for hold.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# The register handshake crosses through two-flop synchronizers with its data held stable,
# so each direction is bounded to one clk period and not timed for hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Handshake from reg_clk into clk, bounded as above.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Handshake from clk into reg_clk, not timed for hold.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Handshake from reg_clk into clk, not timed for hold.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
