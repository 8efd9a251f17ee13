source [file join [file dirname [info script]] crpr_required.tcl]

# ROUTER MARKERS LEFT AFTER DETAILED ROUTING
# The router's last iterations can end with a marker where more nets meet
# than there are tracks, such as a same-net jog of two stacked cuts. The nets
# named in its report, and every net with a wire or via within a few tracks of
# a marker, lose their wires and are routed again on their kept guides.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(1.0 * $dbu)}]

set ::marker_nets {}
set ::marker_boxes {}
set report [open $drc_report]
while {[gets $report line] >= 0} {
    foreach source [regexp -all -inline {net:[^ ]+} $line] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route ECO: net $name of $drc_report is not in the design"
        }
        dict set ::marker_nets $name $net
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend ::marker_boxes [list [expr {int($x0 * $dbu) - $reach}] [expr {int($y0 * $dbu) - $reach}] \
            [expr {int($x1 * $dbu) + $reach}] [expr {int($y1 * $dbu) + $reach}]]
    }
}
close $report

# Neighbours of each marker
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $::marker_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        foreach box $::marker_boxes {
            lassign $box bx0 by0 bx1 by1
            if {[$shape xMin] <= $bx1 && [$shape xMax] >= $bx0 && [$shape yMin] <= $by1 && [$shape yMax] >= $by0} {
                dict set ::marker_nets [$net getName] $net
                break
            }
        }
        if {[dict exists $::marker_nets [$net getName]]} {
            break
        }
    }
}
puts "route ECO: [llength $::marker_boxes] markers, [dict size $::marker_nets] nets routed again"

if {[dict size $::marker_nets] > 0} {
    global_route -start_incremental
    foreach net [dict values $::marker_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    global_connect
}
