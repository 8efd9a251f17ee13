source /opt/signoff/sdc.tcl

# Share of the period outside the slice, by port group, for inputs and outputs.
# These are the revised budgets from the first flat run with extracted
# parasitics: each is the outside time that the worst of the eight contexts
# took plus half of its flat slack. The first budget gave 0.55 to every group.
set outside_share {
    fill_     {0.462 0.55}
    vtx_      {0.457 0.402}
    treq_     {0.402 0.418}
    px_       {0.495 0.391}
    slice_id  {0.55  0.55}
    rst_n     {0.605 0.55}
    scan_     {0.55  0.55}
}
set outside_hold 20

set clock_edge [at_mean_arrival clk]
set clock_period [get_property [get_clocks clk] period]

foreach {group shares} $outside_share {
    lassign $shares input_share output_share

    set inputs [get_ports -quiet -filter "direction == input" ${group}*]
    if {[llength $inputs]} {
        set_input_delay {*}$clock_edge -max [expr {$input_share * $clock_period}] $inputs
        set_input_delay {*}$clock_edge -min $outside_hold $inputs
    }

    set outputs [get_ports -quiet -filter "direction == output" ${group}*]
    if {[llength $outputs]} {
        set_output_delay {*}$clock_edge -max [expr {$output_share * $clock_period}] $outputs
        set_output_delay {*}$clock_edge -min [expr {-$outside_hold}] $outputs
    }
}
