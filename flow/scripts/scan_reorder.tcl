# SCAN CHAINS BY CLOCK LEAF
# The stitch after global placement orders the chains by location alone, so a
# hop from one flop to the next often crosses between two clock leaves, and
# the skew that the common path does not cover needs hold buffers. With the
# tree built, each chain is walked again leaf by leaf: a leaf's flops follow
# one another, a leaf is followed by a sibling under the same clock buffer
# where there is one, and otherwise by the nearest leaf left.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_inputs.tcl]
# Hook scripts run inside a proc, so the table is global for the procs below
set ::scan_inputs [mux_scan_inputs $block]

# A chain's flops are scan flops and the flops behind a scan mux
proc scan_flop {inst} {
    return [expr {([$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL") ||
                  [dict exists $::scan_inputs [$inst getName]]}]
}

proc scan_input {inst} {
    if {[dict exists $::scan_inputs [$inst getName]]} {
        return [dict get $::scan_inputs [$inst getName]]
    }
    return [$inst findITerm SI]
}

# The flop whose scan input a pin is, or none
proc owner_of {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
        return $inst
    }
    dict for {name input} $::scan_inputs {
        if {$input eq $iterm} {
            return [[ord::get_db_block] findInst $name]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Buffers and inverters between two flops of a chain, or between a chain's
# port and its flop, were added by repair after the stitch.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])
                  && [single_input $inst] ne ""}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock net above a leaf, through the cell that drives the leaf
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [[$input getNet] getName]
        }
    }
    return ""
}

proc crossing_flop {inst} {
    foreach pattern [env_var_or_empty SCAN_SYNC_FIRST] {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
        return 0
    }
    set source_clock [[$driver getInst] findITerm CLK]
    return [expr {$source_clock ne "NULL" && [$source_clock getNet] ne [[$inst findITerm CLK] getNet] &&
                  [clock_root [$source_clock getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set parent [parent_net $net]
        if {$parent eq ""} {
            return ""
        }
        set net [[ord::get_db_block] findNet $parent]
    }
    return ""
}

# PRESENT CHAINS
# Each flop's predecessor is found back from its scan input through
# repeaters. A chain starts at the flop that its scan_in port reaches and ends
# at the pin that leads on to its scan_out port.
set previous [dict create]
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
        continue
    }
    set net [[scan_input $inst] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![repeater [$driver getInst]]} {
            break
        }
        set net [[single_input [$driver getInst]] getNet]
    }
    if {$net ne "NULL" && $driver ne "" && [scan_flop [$driver getInst]]} {
        dict set previous [$driver getInst] $inst
    }
}

set chains {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set first ""
    set nets [list [$scan_in getNet]]
    while {[llength $nets] && $first eq ""} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set owner [owner_of $iterm]
            if {$owner ne ""} {
                set first $owner
                set head $net
            } elseif {[$iterm isInputSignal] && [repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    # Chains of the hardened blocks pass through the top on their own
    if {$first eq ""} {
        continue
    }

    set order [list $first]
    while {[dict exists $previous [lindex $order end]]} {
        lappend order [dict get $previous [lindex $order end]]
    }

    set tail $scan_out
    set net [$scan_out getNet]
    set driver ""
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![repeater [$driver getInst]]} {
            break
        }
        set tail [single_input [$driver getInst]]
        set net [$tail getNet]
        set driver ""
    }
    if {$driver eq "" || [$driver getInst] ne [lindex $order end]} {
        utl::error FLW 950 "scan_out\[$k\] is not reached from the end of chain $k"
    }
    lappend chains [dict create port $k head $head tail $tail order $order]
}

# LEAF GROUPS
# A leaf's flops that lie on several chains go to the chain that holds most
# of them, as long as that chain stays within SCAN_MAX_CHAIN.
set chain_of [dict create]
set lengths {}
foreach chain $chains {
    set index [llength $lengths]
    lappend lengths [llength [dict get $chain order]]
    foreach inst [dict get $chain order] {
        dict set chain_of $inst $index
    }
}

set leaves [dict create]
foreach inst [dict keys $chain_of] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}

set members [lrepeat [llength $chains] {}]
set moved 0
foreach leaf [dict keys $leaves] {
    set flops [dict get $leaves $leaf]
    set shares [dict create]
    foreach inst $flops {
        dict incr shares [dict get $chain_of $inst]
    }
    set target [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
    set gain [expr {[llength $flops] - [dict get $shares $target]}]
    if {$gain > 0 && [lindex $lengths $target] + $gain <= $::env(SCAN_MAX_CHAIN)} {
        foreach {index count} $shares {
            if {$index != $target} {
                lset lengths $index [expr {[lindex $lengths $index] - $count}]
            }
        }
        lset lengths $target [expr {[lindex $lengths $target] + $gain}]
        incr moved $gain
        lset members $target [concat [lindex $members $target] [list [list $leaf $flops]]]
    } else {
        foreach inst $flops {
            dict lappend split_groups "[dict get $chain_of $inst] $leaf" $inst
        }
    }
}
if {[info exists split_groups]} {
    dict for {key flops} $split_groups {
        lassign $key index leaf
        lset members $index [concat [lindex $members $index] [list [list $leaf $flops]]]
    }
}

# CLOCK ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [dict create]
foreach inst [dict keys $chain_of] {
    dict set arrival $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

# NEW ORDER
# With no skew a hop meets the hold margin by a fraction of a picosecond, so
# a chain follows the clock arrivals down within each leaf. A leaf is entered
# at its latest flop and walked to the nearest flop that is no later than the
# last. The next leaf is the nearest of those under the same clock buffer,
# or the nearest of all when none is left there.
foreach chain $chains groups $members {
    set k [dict get $chain port]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set remaining {}
    foreach group $groups {
        lassign $group leaf flops
        set placed [lsort -real -decreasing -index 3 [lmap inst $flops {
            list $inst {*}[centre $inst] [dict get $arrival $inst]
        }]]
        lappend remaining [list $leaf [parent_net [$block findNet $leaf]] $placed]
    }
    set order {}
    set parent ""
    while {[llength $remaining]} {
        set best -1
        for {set i 0} {$i < [llength $remaining]} {incr i} {
            lassign [lindex $remaining $i] leaf leaf_parent placed
            set sibling [expr {$leaf_parent eq $parent && $parent ne ""}]
            set cost [tcl::mathfunc::min {*}[lmap entry $placed {distance $position [lrange $entry 1 2]}]]
            if {$best < 0 || $sibling > $best_sibling || ($sibling == $best_sibling && $cost < $best_cost)} {
                set best $i
                set best_cost $cost
                set best_sibling $sibling
            }
        }
        lassign [lindex $remaining $best] leaf parent placed
        set remaining [lreplace $remaining $best $best]

        lappend order [lindex $placed 0 0]
        set position [lrange [lindex $placed 0] 1 2]
        set latest [lindex $placed 0 3]
        set placed [lrange $placed 1 end]
        while {[llength $placed]} {
            set nearest 0
            for {set i 1} {$i < [llength $placed]} {incr i} {
                if {[lindex $placed $i 3] <= $latest && ([lindex $placed $nearest 3] > $latest ||
                    [distance $position [lrange [lindex $placed $i] 1 2]] <
                    [distance $position [lrange [lindex $placed $nearest] 1 2]])} {
                    set nearest $i
                }
            }
            lappend order [lindex $placed $nearest 0]
            set position [lrange [lindex $placed $nearest] 1 2]
            set latest [lindex $placed $nearest 3]
            set placed [lreplace $placed $nearest $nearest]
        }
    }

    # A chain never ends on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    set i $last
    while {$i >= 0 && [crossing_flop [lindex $order $i]]} {
        incr i -1
    }
    if {$i >= 0 && $i < $last} {
        set flop [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $flop
    }
    if {[llength $order] > $::env(SCAN_MAX_CHAIN)} {
        utl::error FLW 951 "chain $k holds [llength $order] flops, over $::env(SCAN_MAX_CHAIN)"
    }

    # Hops that change leaf, before and after
    set before 0
    set old [dict get $chain order]
    for {set i 1} {$i < [llength $old]} {incr i} {
        incr before [expr {[[[lindex $old $i] findITerm CLK] getNet] ne [[[lindex $old $i-1] findITerm CLK] getNet]}]
    }
    set after 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        incr after [expr {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]}]
    }

    dict set chain order $order
    dict set chain before $before
    dict set chain after $after
    lappend reordered $chain
}

# PORT BUFFERS
# The stitch joins the tied-off scan ports straight to their flops, after the
# ports got their buffers. A port that switches needs a buffer of its own, so
# each scan port without a repeater gets one, like those of the other ports.
proc port_needs_buffer {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![repeater [$iterm getInst]]} {
                return 1
            }
        }
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver eq "" || ![repeater [$driver getInst]]}]
}

# The port's net takes the port's name. A net named like the buffer made the
# netlist join it to the port by an assign, and the parasitics' nodes on it
# (NAME:1) then read as pins of the buffer.
proc buffer_port {bterm master} {
    set block [ord::get_db_block]
    set port [$bterm getName]
    set name [string map {[ _ ] {}} $port]_buffer
    set inner [$bterm getNet]
    if {[$inner getName] eq $port} {
        $inner rename net_$name
    }
    set outer [odb::dbNet_create $block $port]
    if {$outer eq "NULL"} {
        utl::error FLW 954 "a net named $port stands apart from its port"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $bterm disconnect
    $bterm connect $outer
    set input [single_input $buffer]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        $input connect $outer
        $output connect $inner
    } else {
        $input connect $inner
        $output connect $outer
    }
    set core [$block getCoreArea]
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set masters [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict incr masters [[[$driver getInst] getMaster] getName]
    }
}
if {![dict size $masters]} {
    utl::error FLW 953 "no output port has a buffer to copy for the scan ports"
}
set port_master [[ord::get_db] findMaster [lindex [lsort -integer -decreasing -stride 2 -index 1 $masters] 0]]

# RECONNECT
# Every scan input leaves its old net and joins its new predecessor's output
# net straight, and the pin that leads to scan_out joins the new last flop.
# Repeaters that then drive nothing go, with their nets.
set old_nets [dict create]
set port_buffers 0
foreach chain $reordered {
    foreach inst [dict get $chain order] {
        set input [scan_input $inst]
        dict set old_nets [[$input getNet] getName] 1
        move_scan_input $input ""
    }
}

foreach chain $reordered {
    set net [dict get $chain head]
    foreach inst [dict get $chain order] {
        move_scan_input [scan_input $inst] $net
        set net [[$inst findITerm QN] getNet]
    }
    set tail [dict get $chain tail]
    set old [$tail getNet]
    if {$old ne $net} {
        dict set old_nets [$old getName] 1
        $tail disconnect
        $tail connect $net
    }

    set k [dict get $chain port]
    foreach bterm [list [$block findBTerm "scan_in\[$k\]"] [$block findBTerm "scan_out\[$k\]"]] {
        if {[port_needs_buffer $bterm]} {
            buffer_port $bterm $port_master
            incr port_buffers
        }
    }
}
global_connect

set removed 0
set nets [dict keys $old_nets]
while {[llength $nets]} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [expr {![$iterm isOutputSignal]}]
    }
    set driver [net_driver $net]
    if {$loads || $driver eq "" || ![repeater [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set input [[single_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend nets [$input getName]
    }
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $reordered {
    set k [dict get $chain port]
    set order [dict get $chain order]
    set domain [clock_root [[[lindex $order 0] findITerm CLK] getNet]]
    puts $report "chain $k $domain [llength $order] scan_in\[$k\] scan_out\[$k\]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "Scan chain $k: $domain, [llength $order] flops, leaf changes [dict get $chain before] before and [dict get $chain after] after"
}
close $report
puts "Scan reorder: $moved flops moved to the chain of their leaf, $removed repeaters removed,\
    $port_buffers port buffers added"
