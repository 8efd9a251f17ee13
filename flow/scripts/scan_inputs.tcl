# SCAN INPUTS OF THE FLOPS WITH AN ASYNCHRONOUS CLEAR
# Such a flop has no scan twin. The RTL puts a scan mux ahead of it and a
# buffer named u_scan_input ahead of the mux's scan input, kept by synthesis
# and by every repair, so that the chain steps can find the pin.

# The one flop whose D pin the buffer's output reaches through logic
proc flop_behind {inst} {
    set found {}
    set cells [list $inst]
    for {set depth 0} {$depth < 8 && [llength $cells]} {incr depth} {
        set next {}
        foreach cell $cells {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    if {[[[$load getInst] getMaster] isSequential]} {
                        lappend found $load
                    } else {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set cells [lsort -unique $next]
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && [[[lindex $found 0] getMTerm] getName] eq "D"} {
        set flop [[lindex $found 0] getInst]
        if {[$flop findITerm SI] eq "NULL"} {
            return $flop
        }
    }
    utl::error FLW 945 "[$inst getName] reaches [llength $found] flop pins, not the D pin of one flop without a scan twin"
}

# Flop name to the buffer input that is its scan input
proc mux_scan_inputs {block} {
    set inputs [dict create]
    foreach inst [$block getInsts] {
        if {![string match *.u_scan_input [$inst getName]]} {
            continue
        }
        dict set inputs [[flop_behind $inst] getName] [$inst findITerm A]
    }
    return $inputs
}

# A scan input moves to a net, or off its net with none. The buffers are
# dont_touch, which bars even their own connections, so it is lifted for the move.
proc move_scan_input {input net} {
    set inst [$input getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    if {$net ne ""} {
        $input connect $net
    }
    $inst setDoNotTouch $kept
}
