source $::env(SCRIPTS_DIR)/util.tcl
set ::env(TIMING_MODE) func
source [file join [file dirname [info script]] load_final.tcl]

# SLICE INSERTION DELAY
# The slice's timing view states the clock's way from its pin to its
# registers, which the tree balances the spine's registers against.
set insertion 0.0
set view [lindex [glob -nocomplain build/warp_slice/abstract/warp_slice_$::env(VIEW_NAME).lib] 0]
if {$view ne ""} {
    set text [read [open $view]]
    if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*([-0-9.eE]+)} $text -> insertion]} {
        set insertion [expr {double($insertion)}]
    }
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

source [file join [file dirname [info script]] clock_leaves.tcl]

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock latency at $::env(VIEW_NAME) corner, $parasitics, stage $stage, ps"
puts $report [format "Slice insertion delay from its %s view: %.1f" $::env(VIEW_NAME) $insertion]
puts $report ""
puts $report [format "%-14s %6s %8s %8s %8s %10s %10s %8s" row registers min mean max slice_l slice_r skew]

# ROWS
set all_latencies {}
for {set row 0} {[$block findNet clk_tap_row$row] ne "NULL"} {incr row} {
    set latencies {}
    set slices {}
    foreach iterm [clock_leaves [$block findNet clk_tap_row$row]] {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[[$inst getMaster] getName] eq "warp_slice"} {
            dict set slices [string index [$inst getName] end-1] [expr {[arrival $pin] + $insertion}]
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend latencies [arrival $pin]
        }
    }
    lassign [spread $latencies] low mean high
    set row_values [concat $latencies [dict values $slices]]
    lassign [spread $row_values] row_low row_mean row_high
    puts $report [format "%-14s %6d %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" clk_tap_row$row \
        [llength $latencies] $low $mean $high [dict get $slices l] [dict get $slices r] \
        [expr {$row_high - $row_low}]]
    set all_latencies [concat $all_latencies $row_values]
}
lassign [spread $all_latencies] low mean high
puts $report [format "%-14s %6s %8.1f %8.1f %8.1f %10s %10s %8.1f" all "" $low $mean $high "" "" \
    [expr {$high - $low}]]

# PORT REGISTERS
# The registers behind a port group: forward from inputs and backward from
# outputs, through buffers and gates
proc port_registers {group} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match ${group}* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$forward != [$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        dict set registers [$inst getName] $inst
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set wanted [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$wanted && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $registers]
}


puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s %16s" ports registers min mean max "most from mean"]
foreach group {fab_ pix_ csr_} {
    set registers [port_registers $group]
    set latencies {}
    foreach inst $registers {
        foreach pin [get_pins -quiet [list [$inst getName]/CLK [$inst getName]/clk]] {
            lappend latencies [arrival $pin]
        }
    }
    if {![llength $latencies]} {
        utl::error FLW 980 "no port registers found for $group"
    }
    lassign [spread $latencies] low mean high
    puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %16.1f" $group [llength $latencies] $low $mean $high \
        [expr {max($high - $mean, $mean - $low)}]]
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
