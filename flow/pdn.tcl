# ---------------------------------------------------------------------------
# pdn.tcl   Core ring, top-metal mesh, rails and SRAM straps
# ---------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_scan

set block [ord::get_db_block]
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM straps
# ---------------------------------------------------------------------------
# Metal5 straps cross the Metal4 pins VDD! (lower 38.8 um of the pin edge),
# VDDARRAY! (the rest) and VSS! (full height). A 40 um pitch puts a VDD strap
# inside the VDD! band in both orientations of both macro sizes.
define_pdn_grid -macro -name sram_grid -cells $macro_masters -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing $sram_strap_spacing
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# North and south pad straps
# ---------------------------------------------------------------------------
# pdngen joins only the west and east supply pads to the ring. On the north
# and south edges each supply pad is joined to its own ring by straps onto
# its own pin in the pad row: the outer ring's net by TopMetal2 over the
# inner rail, the inner ring's net by TopMetal1 under the outer ring, with
# TopVia2 cuts on its ring. Straps keep clear of other supply metal.
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set strap_via  [$tech findVia TopVia2EWNS]
set strap_clearance [expr {round(3.0 * $dbu)}]
set strap_min_width [expr {round(5.0 * $dbu)}]
set strap_max_width [expr {round(25.0 * $dbu)}]
set pad_inset       [expr {round(5.0 * $dbu)}]
set cut_pitch       [expr {round(2.5 * $dbu)}]
set cut_margin      [expr {round(1.5 * $dbu)}]
array set supply_pin [list sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss]

proc net_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
    }
    return $boxes
}

# Shape of a pad pin on a layer nearest to the row y, as x1 y1 x2 y2
proc pad_pin_shape {inst pin layer y} {
    set nearest {}
    set best Inf
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} { continue }
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            set distance [expr {min(abs([$rect yMin] - $y), abs([$rect yMax] - $y))}]
            if {$distance < $best} {
                set best $distance
                set nearest [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $nearest
}

# Spans of x1 x2 that keep clear of boxes reaching into the rows y1 to y2
proc free_spans {x1 x2 y1 y2 blockers} {
    global strap_clearance
    set spans [list [list $x1 $x2]]
    foreach blocker $blockers {
        lassign $blocker left bottom right top
        if {$top + $strap_clearance <= $y1 || $bottom - $strap_clearance >= $y2} { continue }
        set left  [expr {$left - $strap_clearance}]
        set right [expr {$right + $strap_clearance}]
        set kept {}
        foreach span $spans {
            lassign $span from to
            if {$right <= $from || $left >= $to} { lappend kept $span; continue }
            if {$left > $from} { lappend kept [list $from $left] }
            if {$right < $to} { lappend kept [list $right $to] }
        }
        set spans $kept
    }
    return $spans
}

proc add_cuts {swire x1 y1 x2 y2} {
    global strap_via cut_pitch cut_margin
    for {set x [expr {$x1 + $cut_margin}]} {$x <= $x2 - $cut_margin} {incr x $cut_pitch} {
        for {set y [expr {$y1 + $cut_margin}]} {$y <= $y2 - $cut_margin} {incr y $cut_pitch} {
            odb::dbSBox_create $swire $strap_via $x $y STRIPE
        }
    }
}

set die [$block getDieArea]
set pad_straps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists supply_pin($master)]} { continue }
    set box [$inst getBBox]
    if {[$box dx] > [$box dy]} { continue }
    set north [expr {[$box yMin] > ([$die yMax] + [$die yMin]) / 2}]
    set net   [[$inst findITerm $supply_pin($master)] getNet]
    set other [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]

    # Ring sides of both nets facing the pad
    foreach ring_net [list $net $other] {
        set side($ring_net) {}
        foreach ring [net_boxes $ring_net $top_metal2] {
            lassign $ring x1 y1 x2 y2 kind
            if {$kind ne "RING" || $x2 - $x1 < $y2 - $y1} { continue }
            if {$side($ring_net) eq "" || ($north ? $y2 > [lindex $side($ring_net) 3] : $y1 < [lindex $side($ring_net) 1])} {
                set side($ring_net) $ring
            }
        }
        if {$side($ring_net) eq ""} { error "no ring of [$ring_net getName] facing [$inst getName]" }
    }
    lassign $side($net) ring_x1 ring_y1 ring_x2 ring_y2
    set outer [expr {$north ? $ring_y2 > [lindex $side($other) 3] : $ring_y1 < [lindex $side($other) 1]}]

    # Pin of the pad facing the ring: the outer ring's net on TopMetal2,
    # the inner ring's net on its TopMetal1 rail. The strap stays inside
    # the pin, because the rest of the pad is an obstruction on both layers.
    set layer [expr {$outer ? $top_metal2 : $top_metal1}]
    set pin [pad_pin_shape $inst $supply_pin($master) $layer [expr {$north ? $ring_y2 : $ring_y1}]]
    if {$pin eq ""} { error "no [$layer getName] pin of $supply_pin($master) in [$inst getName]" }
    lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
    if {$north} {
        set y1 $ring_y1
        set y2 $pin_y2
    } else {
        set y1 $pin_y1
        set y2 $ring_y2
    }

    # Stripes of the own net count too, so that no narrow gap is left
    # beside them and no cut lands on theirs.
    set blockers [net_boxes $other $layer]
    foreach shape [net_boxes $net $layer] {
        if {[lindex $shape 4] ne "RING"} { lappend blockers $shape }
    }
    set spans [free_spans [expr {max($pin_x1, [$box xMin] + $pad_inset)}] \
        [expr {min($pin_x2, [$box xMax] - $pad_inset)}] $y1 $y2 $blockers]

    # Top metal wider than 30 um needs slits (Slt.c), so a wide span is
    # drawn as parallel straps of at most 25 um, a clearance apart.
    set swire [odb::dbSWire_create $net ROUTED]
    foreach span $spans {
        lassign $span x1 x2
        if {$x2 - $x1 < $strap_min_width} { continue }
        set count [expr {int(ceil(double($x2 - $x1 + $strap_clearance) / ($strap_max_width + $strap_clearance)))}]
        set width [expr {($x2 - $x1 - ($count - 1) * $strap_clearance) / $count / 10 * 10}]
        for {set piece 0} {$piece < $count} {incr piece} {
            set left  [expr {$x1 + $piece * ($width + $strap_clearance)}]
            set right [expr {$piece == $count - 1 ? $x2 : $left + $width}]
            odb::dbSBox_create $swire $layer $left $y1 $right $y2 STRIPE
            if {!$outer} { add_cuts $swire $left $ring_y1 $right $ring_y2 }
            incr pad_straps
        }
    }
}
puts "pdn: $pad_straps straps to north and south pads"

save_checkpoint 3_pdn
