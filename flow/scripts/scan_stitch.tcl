set block [ord::get_db_block]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_cell {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

# SCAN FLOPS BY DOMAIN
set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq ""} {
        utl::error FLW 940 "no clock port found behind [$inst getName]"
    }
    dict lappend flops $domain $inst
    dict set domain_of [$inst getName] $domain
}

# FREE CHAINS
# A chain is free where its scan_out is tied off, as the RTL leaves the ports
# that no hardened block drives.
set free {}
for {set k 0} {[$block findBTerm "scan_out\[$k\]"] ne "NULL"} {incr k} {
    set net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || [tie_cell [$driver getInst]]} {
        lappend free $k
    }
}

# FLOPS WITH AN ASYNCHRONOUS CLEAR
# They join the chains of their clock like scan flops, through their scan
# inputs. Until the stitch the RTL gives these a chain's scan_in port.
source [file join [file dirname [info script]] scan_inputs.tcl]
set scan_inputs [mux_scan_inputs $block]
dict for {name input} $scan_inputs {
    set flop [$block findInst $name]
    set domain [clock_source [$flop findITerm CLK]]
    if {$domain eq ""} {
        utl::error FLW 947 "no clock port found behind $name"
    }
    dict lappend flops $domain $flop
    dict set domain_of $name $domain
}

# Buffers between the ports and those inputs, gone once the chains are stitched
set placeholder_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match *.u_scan_input [$inst getName]]} {
                lappend placeholder_buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}

set chain_clocks [env_var_or_empty SCAN_CHAIN_CLOCKS]
if {$chain_clocks eq ""} {
    if {[dict size $flops] != 1} {
        utl::error FLW 941 "flops of [dict size $flops] clock domains need SCAN_CHAIN_CLOCKS"
    }
    set chain_clocks [lrepeat [llength $free] [lindex [dict keys $flops] 0]]
}
if {[llength $chain_clocks] != [llength $free]} {
    utl::error FLW 942 "[llength $free] free chains but SCAN_CHAIN_CLOCKS names [llength $chain_clocks]"
}

# STRIPES AND LANES
# The flops of a clock domain are cut into stripes, one a chain, across the
# edge that holds the chain pins. Each stripe is walked in an even number of
# lanes, so that a chain starts and ends at its own pins.
set lane_pitch [ord::microns_to_dbu $::env(SCAN_LANE_PITCH)]
set chains {}
foreach domain [dict keys $flops] {
    set ports {}
    foreach k $free clock $chain_clocks {
        if {$clock eq $domain} {
            lappend ports $k
        }
    }
    if {![llength $ports]} {
        utl::error FLW 943 "no chain is given to the flops of $domain"
    }

    # The chain pins sit on one edge: east or west pins give horizontal
    # stripes, north or south pins vertical ones.
    lassign [bterm_centre [$block findBTerm "scan_in\[[lindex $ports 0]\]"]] pin_x pin_y
    set side_edge [expr {min($pin_x - $die_x1, $die_x2 - $pin_x) < min($pin_y - $die_y1, $die_y2 - $pin_y)}]
    set across [expr {$side_edge ? 1 : 0}]
    set along [expr {1 - $across}]
    set from_high [expr {$side_edge ? ($pin_x > ($die_x1 + $die_x2) / 2) : ($pin_y > ($die_y1 + $die_y2) / 2)}]

    set placed {}
    foreach inst [dict get $flops $domain] {
        lappend placed [list $inst {*}[centre_of $inst]]
    }
    set placed [lsort -integer -index [expr {$across + 1}] $placed]
    set port_order {}
    foreach k $ports {
        lappend port_order [list $k {*}[bterm_centre [$block findBTerm "scan_in\[$k\]"]]]
    }
    set port_order [lsort -integer -index [expr {$across + 1}] $port_order]

    set count [llength $placed]
    set chain_count [llength $ports]
    for {set c 0} {$c < $chain_count} {incr c} {
        set first [expr {$c * $count / $chain_count}]
        set last [expr {($c + 1) * $count / $chain_count - 1}]
        set stripe [lrange $placed $first $last]
        set low [lindex $stripe 0 [expr {$across + 1}]]
        set high [lindex $stripe end [expr {$across + 1}]]
        set lanes [expr {max(2, 2 * int(ceil(($high - $low) / (2.0 * $lane_pitch))))}]
        set width [expr {max(1, ($high - $low + 1) / double($lanes))}]
        set order {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set members {}
            foreach entry $stripe {
                set position [lindex $entry [expr {$across + 1}]]
                if {min($lanes - 1, int(($position - $low) / $width)) == $lane} {
                    lappend members $entry
                }
            }
            # Even lanes run away from the pins and odd lanes back to them
            set away [expr {$lane % 2 == 0}]
            set decreasing [expr {$away == $from_high}]
            set members [lsort -integer [expr {$decreasing ? "-decreasing" : "-increasing"}] \
                -index [expr {$along + 1}] $members]
            foreach entry $members {
                lappend order [lindex $entry 0]
            }
        }
        lappend chains [list [lindex $port_order $c 0] $domain $order]
    }
}

# SYNCHRONIZER ENDS
# A chain never ends on the first stage of a synchronizer: such a flop, named
# in SCAN_SYNC_FIRST or fed by a flop of another clock domain, moves up the
# chain behind the last flop that is neither.
proc crossing_flop {inst domain_of} {
    foreach pattern [env_var_or_empty SCAN_SYNC_FIRST] {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set source [[$driver getInst] getName]
    return [expr {[dict exists $domain_of $source] &&
                  [dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]}]
}

# CONNECT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain k domain order
    if {[llength $order] > $::env(SCAN_MAX_CHAIN)} {
        utl::error FLW 944 "chain $k holds [llength $order] flops, over $::env(SCAN_MAX_CHAIN)"
    }
    set last [expr {[llength $order] - 1}]
    set i $last
    while {$i >= 0 && [crossing_flop [lindex $order $i] $domain_of]} {
        incr i -1
    }
    if {$i >= 0 && $i < $last} {
        set flop [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $flop
    }

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        if {[dict exists $scan_inputs [$inst getName]]} {
            set input [dict get $scan_inputs [$inst getName]]
        } else {
            set input [$inst findITerm SI]
        }
        move_scan_input $input $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The port's old driver is a tie cell, perhaps behind a port buffer
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    set driver [driver_of $old]
    if {$driver ne "" && ![tie_cell [$driver getInst]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
        set tie_net $old
    }
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[tie_cell [$iterm getInst]] && [llength [$tie_net getITerms]] == 1 &&
                [llength [$tie_net getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }

    puts $report "chain $k $domain [llength $order] scan_in\[$k\] scan_out\[$k\]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "Scan chain $k: $domain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# Placeholder buffers of the scan_in ports that now drive nothing
foreach buffer [lreverse $placeholder_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
