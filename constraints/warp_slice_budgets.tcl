source /opt/signoff/sdc.tcl

# Share of the period outside the slice, by port group
set outside_share {
    fill_     0.55
    vtx_      0.55
    treq_     0.55
    px_       0.55
    slice_id  0.55
    rst_n     0.55
    scan_     0.55
}
set outside_hold 20

set clock_edge [at_mean_arrival clk]
set clock_period [get_property [get_clocks clk] period]

foreach {group share} $outside_share {
    set budget [expr {$share * $clock_period}]

    set inputs [get_ports -quiet -filter "direction == input" ${group}*]
    if {[llength $inputs]} {
        set_input_delay {*}$clock_edge -max $budget $inputs
        set_input_delay {*}$clock_edge -min $outside_hold $inputs
    }

    set outputs [get_ports -quiet -filter "direction == output" ${group}*]
    if {[llength $outputs]} {
        set_output_delay {*}$clock_edge -max $budget $outputs
        set_output_delay {*}$clock_edge -min [expr {-$outside_hold}] $outputs
    }
}
