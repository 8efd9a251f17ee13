source [file join [file dirname [info script]] slice_plan.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The slice's supply pins are its M6 straps, which the top reaches from M7.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 STRAPS
# Pairs of straps fill each zone between the reserved bands, with a pair on
# each edge of a band, so no cell is more than half a band of M5 from M6.
# Each pair is its own stripe, placed at its own offset.
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set edge_margin $::env(SLICE_M6_EDGE_MARGIN)
lassign [die_box] die_x1 die_y1 die_x2 die_y2
foreach zone [m6_strap_zones] {
    lassign $zone y1 y2
    set span [expr {$y2 - $y1 - 2 * $edge_margin - $pair_width}]
    set pairs [expr {max(2, int(ceil($span / $strap_pitch)) + 1)}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set offset [expr {$y1 - $die_y1 + $edge_margin + $pair * $span / ($pairs - 1)}]
        add_pdn_stripe -grid slice -layer M6 -width $strap_width -spacing $strap_spacing \
            -pitch [expr {$die_y2 - $die_y1}] -offset [format %.3f $offset] -number_of_straps 1
    }
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# BANK GRID
# The banks' supply pins are M4 bars across the macro, joined by the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(SLICE_BANK_MASTER) \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
