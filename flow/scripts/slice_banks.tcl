source [file join [file dirname [info script]] slice_plan.tcl]

# BANK PAIRS
# Bank pair q holds banks 2q and 2q+1, which face each other across a pin
# channel: the even bank mirrored (pins east), then the channel, then the odd
# bank (pins west). Pairs 0 and 1 take the south row from the west, pairs 2
# and 3 the north row.
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set bank_width [microns [[bank_master] getWidth]]
set pair_width [expr {2 * $bank_width + $::env(SLICE_PIN_CHANNEL)}]
set rows [bank_rows]

# The bank pins are M4 stubs on the west edge. A row is moved down, less than
# a track pitch, until they lie on the M4 tracks, or the router finds no
# access to them.
set m4 [[[ord::get_db] getTech] findLayer M4]
set tracks [[ord::get_db_block] findTrackGrid $m4]
set ::track_ys [$tracks getGridY]
set ::track_step [expr {[lindex $::track_ys 1] - [lindex $::track_ys 0]}]
set pin_box [lindex [[lindex [[[bank_master] findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
set ::pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_track {y} {
    set pin_y [expr {[dbu $y] + $::pin_offset}]
    set below [expr {($pin_y - [lindex $::track_ys 0]) % $::track_step}]
    return [microns [expr {[dbu $y] - $below}]]
}

set banks [slice_banks]
for {set pair 0} {$pair < 4} {incr pair} {
    set row_bottom [on_track [lindex $rows [expr {$pair / 2}] 0]]
    set pair_x [expr {$die_x1 + ($pair % 2) * $pair_width}]
    set even [lindex $banks [expr {2 * $pair}]]
    set odd [lindex $banks [expr {2 * $pair + 1}]]
    place_macro -macro_name [$even getName] -location [list $pair_x $row_bottom] \
        -orientation MY -exact
    place_macro -macro_name [$odd getName] \
        -location [list [expr {$pair_x + $bank_width + $::env(SLICE_PIN_CHANNEL)}] $row_bottom] \
        -orientation R0 -exact
    $even setPlacementStatus FIRM
    $odd setPlacementStatus FIRM
}

foreach bank $banks {
    lassign [$bank getLocation] x y
    puts [format "Bank %-40s %-3s at %8.3f %8.3f" [$bank getName] [$bank getOrient] [microns $x] [microns $y]]
}
