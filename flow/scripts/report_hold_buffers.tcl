source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] load_final.tcl]

# HOLD BUFFERS BY CLASS
# Hold repair names its buffers hold<N>. A chain of them is classed by the
# pins that it ends on and by the cell that drives it: scan hop from a flop
# output to a scan input (SI), bank input on a memory macro pin, functional
# otherwise. A chain that reaches a bank pin counts as a bank input even if it
# also feeds logic.
proc hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc chain_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[hold_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[chain_ends [$output getNet]]
                }
            }
        } else {
            lappend ends $iterm
        }
    }
    return $ends
}

proc chain_source {inst} {
    while {[hold_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
    }
    return $inst
}

set bank_masters {fakeram_256x128 fakeram7_256x256}
set block [ord::get_db_block]
set classes {scan bank functional}
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0
}
set cell_count 0
set cell_area 0
set examples [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {![hold_buffer $inst]} {
        continue
    }

    set output [$inst findITerm Y]
    set ends [expr {[$output getNet] eq "NULL" ? {} : [chain_ends [$output getNet]]}]
    set source [chain_source $inst]
    set class functional
    foreach iterm $ends {
        if {[[[$iterm getInst] getMaster] getName] in $bank_masters} {
            set class bank
            break
        }
        if {[[$iterm getMTerm] getName] eq "SI" && $source ne "" && [[$source getMaster] isSequential]} {
            set class scan
        }
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    set feed [[$inst findITerm A] getNet]
    set leading [expr {$feed ne "NULL" && ([net_driver $feed] eq "" || ![hold_buffer [[net_driver $feed] getInst]])}]
    if {$leading && (![dict exists $examples $class] || [llength [dict get $examples $class]] < 3)} {
        set pins [lmap iterm [lrange $ends 0 1] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict lappend examples $class "[$inst getName]: from [expr {$source eq "" ? "a port" : [$source getName]}] to $pins"
    }
}

# REPORT
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set corner [expr {$::env(CORNER) eq "BC" ? "fast" : "slow"}]
set report $::env(REPORTS_DIR)/${stage}_hold_buffers_$corner.txt
set stream [open $report w]
puts $stream "Hold buffers of $stage by class, $corner corner, $parasitics"
puts $stream [format "%-12s %8s %12s" class buffers "area um2"]
set total_count 0
set total_area 0
foreach class $classes {
    puts $stream [format "%-12s %8d %12.2f" $class [dict get $counts $class] [expr {[dict get $areas $class] / $dbu_area}]]
    incr total_count [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $stream [format "%-12s %8d %12.2f" total $total_count [expr {$total_area / $dbu_area}]]
puts $stream [format "%-12s %8d %12.2f" "all cells" $cell_count [expr {$cell_area / $dbu_area}]]
puts $stream "(standard cells, without fillers, decaps and taps)"
puts $stream "common path pessimism removal [expr {$::sta_crpr_enabled ? "on" : "off"}]"
puts $stream ""
foreach class $classes {
    if {[dict exists $examples $class]} {
        foreach line [dict get $examples $class] {
            puts $stream "$class example $line"
        }
    }
}
puts $stream ""
close $stream
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Power in the functional mode, with scan_en held at 0
set ::env(TIMING_MODE) func
read_sdc $::env(LEVEL_SDC)
set stream [open $report a]
puts $stream "\nPower, functional mode, default activity"
close $stream
report_power >> $report

set stream [open $report]
puts [read $stream]
close $stream
