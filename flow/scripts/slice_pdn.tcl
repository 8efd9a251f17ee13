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

# BANK VIAS
# The via that the grid generates onto a bank pin has two cuts, each as wide
# as the strap, under one M4 pad as tall as the pin, 96 nm. M4 may not be an
# even multiple of its 24 nm minimum width tall, and the bank has no layout
# of its own, so the pad is illegal wherever the bank's pins are not drawn,
# as in the slice GDS and in any parent's. After the grid is built, each such
# via gives way to one with the same cuts at the same places and the same M5,
# but an M4 pad of its own under each cut: as tall as the cut, which is the
# minimum width, and longer than the cut by pad_end at each end, so that
# M4 encloses the cut on two opposite sides as the kit's own VIA45 does. The
# pads lie inside the pin, and the cuts' spacing keeps them apart.
proc bank_via_pads {old_via} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name "[$old_via getName]_pads"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set m4 [$tech findLayer M4]
    set min_height [$m4 getWidth]
    set pad_end [dbu 0.012]
    set via [odb::dbVia_create $block $name]
    set cuts 0
    foreach box [$old_via getBoxes] {
        set layer [$box getTechLayer]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$layer eq $m4} {
            continue
        }
        odb::dbBox_create $via $layer $x1 $y1 $x2 $y2
        if {[$layer getType] ne "CUT"} {
            continue
        }
        if {$y2 - $y1 != $min_height || $x2 - $x1 <= $y2 - $y1} {
            utl::error FLW 910 "[$old_via getName]: a cut of [expr {$x2 - $x1}] by [expr {$y2 - $y1}] is not a strap-wide cut of the minimum M4 height"
        }
        odb::dbBox_create $via $m4 [expr {$x1 - $pad_end}] $y1 [expr {$x2 + $pad_end}] $y2
        incr cuts
    }
    if {$cuts < 2} {
        utl::error FLW 911 "[$old_via getName] has $cuts cuts, fewer than the two that the bank vias keep"
    }
    return $via
}

proc inside_bank {x y banks} {
    foreach bank $banks {
        if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
            return 1
        }
    }
    return 0
}

# Called after pdngen, from the grid's closing step
proc replace_bank_vias {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set banks {}
    foreach bank [slice_banks] {
        lappend banks [$bank getBBox]
    }
    set replaced 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set old_via [$box getBlockVia]
                if {$old_via eq "NULL" || [$old_via getBottomLayer] ne $m4 || [$old_via getTopLayer] ne $m5} {
                    continue
                }
                lassign [$box getViaXY] x y
                if {![inside_bank $x $y $banks]} {
                    continue
                }
                set via [bank_via_pads $old_via]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $via $x $y $shape
                incr replaced
            }
        }
    }
    if {$replaced == 0} {
        utl::error FLW 912 "no grid via onto a bank pin was found"
    }
    utl::info FLW 913 "$replaced bank vias replaced by vias with a pad under each cut"
}
