set level [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
if {$level ni {warp_slice skoll_warp}} {
    error "level must be warp_slice or skoll_warp, not '$level'"
}
set out build/$level/synth
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The kit's cells come first, since the first library sets the units (ps, fF).
set kit $::env(FLOW_HOME)/platforms/asap7
set cell_groups {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SEQ    220123.lib
    SIMPLE 211120.lib.gz
}
set libraries {}
foreach vt {LVT SLVT} {
    foreach {group suffix} $cell_groups {
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$suffix
    }
}
# The clock gate wrapper instantiates the RVT gate, so its library comes too.
lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
if {$level eq "warp_slice"} {
    set macro fakeram_256x128
} else {
    set macro fakeram7_256x256
}
lappend libraries $kit/lib/NLDM/$macro.lib
read_liberty $libraries
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/$macro.lef]

# CELLS
# Weak and tiny cells as the platform bars them; scan flops and clock gates come
# only from the scan swap and the RTL. Flops with a Q output have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
proc sources {folders} {
    set packages {}
    set modules {}
    foreach folder $folders {
        foreach file [lsort [glob -nocomplain $folder/*.sv]] {
            if {[string match *_pkg.sv $file]} {
                lappend packages $file
            } else {
                lappend modules $file
            }
        }
    }
    concat $packages $modules
}
if {$level eq "warp_slice"} {
    set_reset_inputs rst_n
    read_rtl -top warp_slice -ignore_assertions [sources {rtl/common rtl/slice}]
} else {
    # The slice is hardened apart and stays an instance here.
    set_reset_inputs {rst_n reg_rst_n}
    read_rtl -top skoll_warp -ignore_assertions -blackbox warp_slice [sources {rtl/common rtl/slice rtl/spine}]
}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay,
# so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# The constraints take these settings from the environment when no variable
# sets them, and a stray TIMING_MODE or SDC_NO_DRIVERS changes the netlist.
set TIMING_MODE func
set clock_tree_built 0
set SDC_NO_DRIVERS 0
read_sdc -read_dir /opt/signoff constraints/$level.sdc
# Clock gates stay as the clock_gate wrapper places them, also those that are
# always enabled.
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The buffers ahead of the scan muxes of the flops with an asynchronous clear
# stay, since the chain stitch finds the muxes by them, and so do their clear
# gates, one beside each flop, and the reset synchronizers' test bypass
# muxes, which must not gain a consensus term.
set kept_cells [get_cells -quiet -hierarchical {*.u_scan_input *.u_clear_hold *.u_bypass}]
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

# The hardened slice has one master, so its instances drop any parameter
# override, which the layout tools can't read.
if {$level eq "skoll_warp"} {
    set file [open $out/synth.v]
    set netlist [read $file]
    close $file
    regsub -all {\n(\s*warp_slice) #\([^\n]*\) } $netlist "\n\\1 " netlist
    set file [open $out/synth.v w]
    puts -nonewline $file $netlist
    close $file
}

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

set counts [dict create all 0 logic 0 buffers 0 ties 0 macros 0 lvt 0 slvt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match fakeram* $name] || $name eq "warp_slice"} {
        dict incr counts macros
        continue
    }
    dict incr counts all
    if {[string match TIE* $name]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts lvt
    }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
dict for {key value} $counts {
    puts $summary "cells_$key $value"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts all])}]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
