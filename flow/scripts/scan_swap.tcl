set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN TWINS
# Each plain flop becomes the scan flop of the same drive and flavour. Both
# give QN alone, so a chain inverts at every flop.
set swaps [dict create]
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    dict set swaps $plain $scan
}

# The scan flop has two more pins, so it replaces the flop under the same name
# and in the same group. Its enable joins scan_en now, its scan input at the
# stitch after global placement.
proc replace_flop {block inst master scan_enable} {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
}

# CELLS WITHOUT A TWIN
# Clock gates and latches stay as they are, and so do the flops that
# SCAN_KEEP_CELLS names. Any other flop stops the flow.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> cell flavour]} {
        continue
    }
    if {[dict exists $swaps $cell]} {
        replace_flop $block $inst [$db findMaster [dict get $swaps $cell]_ASAP7_75t_$flavour] $scan_enable
        incr swapped
        continue
    }
    set kept 0
    foreach pattern $::env(SCAN_KEEP_CELLS) {
        if {[string match $pattern $cell]} {
            set kept 1
        }
    }
    if {!$kept} {
        lappend left "[$inst getName] ($name)"
    }
}

if {[llength $left]} {
    utl::error FLW 930 "[llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "Scan swap: $swapped flops"
