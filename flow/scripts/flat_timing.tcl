source [file join [file dirname [info script]] crpr_required.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set started [clock seconds]

# LIBRARIES
# One corner a session, since with several corners loaded the clock latencies
# that the port budgets count from mix between them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design skoll_warp

set contexts {u_slice_l0 u_slice_l1 u_slice_l2 u_slice_l3 u_slice_r0 u_slice_r1 u_slice_r2 u_slice_r3}

# PARASITICS
# A % in a file name stands for the corner, for the sign-off's own extraction.
set top_spef [string map [list % $corner] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list % $corner] $::env(FLAT_SLICE_SPEF)]
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach context $contexts {
        read_spef -path $context $slice_spef
    }
}

# CONSTRAINTS
set ::env(TIMING_MODE) $mode
set clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)
# The top's constraints know only the mesh macros. The slice banks have a
# typical view as well, so they get the same 10% as in the slice's own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_parasitic_annotation

# PATH SEARCH
# Each row is the worst constrained path of the search. Where there is none,
# the endpoint field says why: a path that the constraints leave untimed,
# pins held constant, or nothing at all.
set rows {}

proc constant_pins {pins} {
    set values {}
    foreach pin $pins {
        with_output_to_variable text [list report_constant $pin]
        lappend values {*}[regexp -all -inline -line {^\s*\S+\s+([01X])\s*$} $text]
    }
    set values [lmap {line value} $values { set value }]
    expr {[llength $values] && "X" ni $values}
}

proc add_row {context group direction check search {pins {}}} {
    global mode corner rows
    set delay [dict get {setup max hold min} $check]
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack {*}$search] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst ne ""} {
        lassign $worst slack endpoint
        set slack [format %.1f $slack]
    } else {
        set slack ""
        set open [find_timing_paths -path_delay $delay -unconstrained {*}$search]
        if {[llength $open]} {
            set endpoint "untimed: [get_full_name [get_property [lindex $open 0] endpoint]]"
        } elseif {[llength $pins] && [constant_pins $pins]} {
            set endpoint "constant"
        } else {
            set endpoint "no path"
        }
    }
    lappend rows [list $mode $corner $context $group $direction $check $slack $endpoint]
}

# SLICE PORTS
set groups {fill_ vtx_ treq_ px_ slice_id rst_n scan_}
set top_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "warp_slice"} {
        lappend top_cells $cell
    }
}

foreach context $contexts {
    set cells [get_cells $context/*]
    foreach group $groups {
        set group_name [string trimright $group _]
        set inputs [get_pins -quiet -filter "direction == input" $context/${group}*]
        set outputs [get_pins -quiet -filter "direction == output" $context/${group}*]
        foreach check {setup hold} {
            if {[llength $inputs]} {
                add_row $context $group_name in $check [list -through $inputs -to $cells] $inputs
            }
            if {[llength $outputs]} {
                add_row $context $group_name out $check [list -from $cells -through $outputs] $outputs
            }
        }
    }
    foreach check {setup hold} {
        add_row $context all internal $check [list -from $cells -to $cells]
    }
}

# TOP
set top_from [concat $top_cells [all_inputs -no_clocks]]
set top_to [concat $top_cells [all_outputs]]
foreach check {setup hold} {
    add_row skoll_warp all internal $check [list -from $top_from -to $top_to]
}

# RESULTS
# Written under a temporary name first, so that a file of the final name
# always holds a whole run.
set part [file join $::env(FLAT_DIR) ${mode}_${corner}]
set stream [open $part.csv.tmp w]
foreach row $rows {
    puts $stream [join [lmap field $row {
        expr {[regexp {[",]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
    }] ,]
}
close $stream

set stream [open $part.info w]
puts $stream "netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)"
puts $stream "constraints $::env(FLAT_SDC)"
puts $stream "parasitics [expr {$top_spef eq "" ? "none" : "$top_spef $slice_spef"}]"
puts $stream "clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $stream "seconds [expr {[clock seconds] - $started}]"
close $stream
file rename -force $part.csv.tmp $part.csv
