source [file join [file dirname [info script]] slice_plan.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# NETLIST AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# WIDTH
# From the west: two bank pairs (a mirrored bank, its pin channel, a bank),
# then the east column for the pins and port registers.
set bank [bank_master]
set bank_width [microns [$bank getWidth]]
set site [find_site $::env(PLACE_SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set pair_width [expr {2 * $bank_width + $::env(SLICE_PIN_CHANNEL)}]
set width [expr {2 * $pair_width + $::env(SLICE_EAST_COLUMN)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]

# HEIGHT
# The starting utilization counts cells, taps and macros. Taps are estimated
# at one per tap distance in each row, and one endcap at each row end.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set taps_per_row [expr {ceil($width / $::env(SLICE_TAP_DISTANCE)) + 2}]
set height [expr {($cell_area + $macro_area) / $utilization / $width}]
set rows [expr {ceil($height / $row_height)}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
set height [expr {($cell_area + $macro_area + $tap_total) / $utilization / $width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

# ASPECT
# The long edge lies on the spine. A short netlist gets the least height that
# the aspect allows, and one that needs more than twice the width is refused.
set aspect [expr {$height / $width}]
if {$aspect < $::env(SLICE_ASPECT_MIN)} {
    set height [expr {ceil($::env(SLICE_ASPECT_MIN) * $width / $row_height) * $row_height}]
} elseif {$aspect > $::env(SLICE_ASPECT_MAX)} {
    utl::error FLW 910 [format "slice height %.2f is over %.1f times its width %.2f" \
        $height $::env(SLICE_ASPECT_MAX) $width]
}

# FROZEN OUTLINE
# The outline was frozen with the RTL, and the top is built around it. A later
# netlist keeps it, and one that would need more height at the starting
# utilization is refused.
if {[info exists ::env(SLICE_FROZEN_HEIGHT)]} {
    if {$height > $::env(SLICE_FROZEN_HEIGHT) + 1e-6} {
        utl::error FLW 911 [format "the netlist needs a slice height of %.3f, over the frozen %.3f" \
            $height $::env(SLICE_FROZEN_HEIGHT)]
    }
    set height $::env(SLICE_FROZEN_HEIGHT)
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)

puts [format "Slice outline: %d cells of %.1f um2, macros %.1f um2, taps about %.1f um2" \
    $cell_count $cell_area $macro_area $tap_total]
puts [format "Slice outline: %.3f x %.3f um, aspect %.2f, utilization %.1f%%" \
    $width $height [expr {$height / $width}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}]]
