# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 and TopMetal2 straps and a core ring fed by
# the twelve core supply pads

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Ring and straps stay at most 5 um wide on TopMetal2, or the kit's TM2.bR asks 5 um between lines that run side
# by side for over 50 um. The ring's lines are 5 um apart anyway.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ring feeds
# Only the six VDD and six VSS pads feed the ring. The grid's own pad connection would join the ring to the
# supply bus of every pad, so each supply pad gets straps of its own, from its bus on the core side (TopMetal1,
# with a TopMetal2 pin on the VDD pads) across the ring to the ring line of its net. A strap takes the layer on
# which it crosses nothing of the other net, leaves room around the other net's straps on that layer, and gets
# via arrays where it meets its net on the other top layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set cut_pitch [ord::microns_to_dbu 1.96]
set cut_inset [ord::microns_to_dbu 0.95]
set clearance [ord::microns_to_dbu 5.0]
set narrowest [ord::microns_to_dbu 5.0]
set pad_depth [ord::microns_to_dbu 180.0]
set finger_width [ord::microns_to_dbu 20.0]
set finger_gap [ord::microns_to_dbu 5.0]
set grid [ord::microns_to_dbu 0.01]

proc shapes_on {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $found
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# The grid's own via arrays already stand where its TopMetal2 stripes cross a ring line. A feed cut that would
# fall on or beside one of them is left out, or the two arrays' cuts overlap and break the cut spacing.
proc via_array {swire via box} {
  lassign $box x0 y0 x1 y1
  set taken {}
  foreach other [[$swire getNet] getSWires] {
    foreach shape [$other getWires] {
      if {[$shape isVia]} {
        lappend taken [list [expr {[$shape xMin] - $::cut_pitch}] [expr {[$shape yMin] - $::cut_pitch}] \
          [expr {[$shape xMax] + $::cut_pitch}] [expr {[$shape yMax] + $::cut_pitch}]]
      }
    }
  }
  for {set x [expr {$x0 + $::cut_inset}]} {$x <= $x1 - $::cut_inset} {incr x $::cut_pitch} {
    for {set y [expr {$y0 + $::cut_inset}]} {$y <= $y1 - $::cut_inset} {incr y $::cut_pitch} {
      set free 1
      foreach near $taken {
        lassign $near near_x0 near_y0 near_x1 near_y1
        if {$near_x0 <= $x && $x <= $near_x1 && $near_y0 <= $y && $y <= $near_y1} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
  }
}

set fed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set power [expr {$master eq "sg13g2_IOPadVdd"}]
  set net [$block findNet [expr {$power ? "VDD" : "VSS"}]]
  set other [$block findNet [expr {$power ? "VSS" : "VDD"}]]
  set pad [$inst getBBox]
  if {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set upright [expr {$side in {west east}}]

  # the net's bus in the pad, from the pin shapes on TopMetal1 farthest from the pad's outer edge, and the pin
  # shape on TopMetal2 there, if the pad has one
  set deepest 0
  set deepest2 0
  set pin_far ""
  set mterm [[$inst getMaster] findMTerm [expr {$power ? "vdd" : "vss"}]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $top1 && [$box yMin] > $deepest} {
        set bus_near [expr {$pad_depth - [$box yMax]}]
        set bus_far [expr {$pad_depth - [$box yMin]}]
        set deepest [$box yMin]
      }
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $top2 && [$box yMin] > $deepest2 && [$box yMax] > $deepest} {
        set pin_far [expr {$pad_depth - [$box yMin]}]
        set deepest2 [$box yMin]
      }
    }
  }

  # ring line of the net on this side, and the strap's layer
  set ring_layer [expr {$upright ? $top1 : $top2}]
  set line ""
  foreach shape [shapes_on $net $ring_layer] {
    lassign $shape x0 y0 x1 y1 kind
    if {$kind ne "RING" || ($x1 - $x0 > $y1 - $y0) == $upright} continue
    set gap [expr {$side eq "west" ? $x0 - [$pad xMax] : $side eq "east" ? [$pad xMin] - $x1 : $side eq "south" ? $y0 - [$pad yMax] : [$pad yMin] - $y1}]
    if {$gap > 0 && ($line eq "" || $gap < $line_gap)} {
      set line $shape
      set line_gap $gap
    }
  }
  if {$line eq ""} {
    error "no ring line of [$net getName] beside [$inst getName]"
  }
  set layer [expr {$power || $upright ? $top2 : $top1}]

  # strap outline, then cut around the other net's shapes on its layer
  # On TopMetal2 the pad's obstruction reaches over all of its own metal but the pin, so there the strap starts
  # on the pin's shape and not at the bus below it.
  set margin [ord::microns_to_dbu 7.5]
  set strap_far $bus_far
  if {$layer eq $top2 && $pin_far ne ""} {
    set strap_far [expr {min($bus_far, $pin_far)}]
  }
  switch $side {
    west  { set box [list [expr {[$pad xMax] - $strap_far}] [expr {[$pad yMin] + $margin}] [lindex $line 2] [expr {[$pad yMax] - $margin}]] }
    east  { set box [list [lindex $line 0] [expr {[$pad yMin] + $margin}] [expr {[$pad xMin] + $strap_far}] [expr {[$pad yMax] - $margin}]] }
    south { set box [list [expr {[$pad xMin] + $margin}] [expr {[$pad yMax] - $strap_far}] [expr {[$pad xMax] - $margin}] [lindex $line 3]] }
    north { set box [list [expr {[$pad xMin] + $margin}] [lindex $line 1] [expr {[$pad xMax] - $margin}] [expr {[$pad yMin] + $strap_far}]] }
  }
  # Same-net stripes are cut around too, or a finger may end closer to one than the spacing rule allows.
  set pieces [list [expr {$upright ? [lindex $box 1] : [lindex $box 0]}] [expr {$upright ? [lindex $box 3] : [lindex $box 2]}]]
  set reach [list [expr {[lindex $box 0] - $clearance}] [expr {[lindex $box 1] - $clearance}] \
    [expr {[lindex $box 2] + $clearance}] [expr {[lindex $box 3] + $clearance}]]
  set near {}
  foreach shape [shapes_on $other $layer] {
    lappend near $shape
  }
  foreach shape [shapes_on $net $layer] {
    if {[lindex $shape 4] ne "RING"} { lappend near $shape }
  }
  foreach shape $near {
    if {![overlap $reach $shape]} continue
    set low [expr {($upright ? [lindex $shape 1] : [lindex $shape 0]) - $clearance}]
    set high [expr {($upright ? [lindex $shape 3] : [lindex $shape 2]) + $clearance}]
    set kept {}
    foreach {start end} $pieces {
      if {$low > $start} { lappend kept $start [expr {min($end, $low)}] }
      if {$high < $end} { lappend kept [expr {max($start, $high)}] $end }
    }
    set pieces $kept
  }

  # Fingers of at most 20 um with 5 um between them: TopMetal1 and TopMetal2 wider than 30 um would need slits,
  # and TM2.bR asks 5 um between wide lines side by side.
  set fingers {}
  foreach {start end} $pieces {
    set count [expr {int(ceil(double($end - $start + $finger_gap) / ($finger_width + $finger_gap)))}]
    set width [expr {(($end - $start - ($count - 1) * $finger_gap) / $count) / $grid * $grid}]
    for {set index 0} {$index < $count} {incr index} {
      set low [expr {$start + $index * ($width + $finger_gap)}]
      lappend fingers $low [expr {$index == $count - 1 ? $end : $low + $width}]
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach {start end} $fingers {
    if {$end - $start < $narrowest} continue
    set strap [expr {$upright ? [list [lindex $box 0] $start [lindex $box 2] $end] : [list $start [lindex $box 1] $end [lindex $box 3]]}]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE

    # vias onto the bus and onto a ring line on the other layer
    switch $side {
      west  { set bus [list [expr {[$pad xMax] - $strap_far}] [lindex $strap 1] [expr {[$pad xMax] - $bus_near}] [lindex $strap 3]] }
      east  { set bus [list [expr {[$pad xMin] + $bus_near}] [lindex $strap 1] [expr {[$pad xMin] + $strap_far}] [lindex $strap 3]] }
      south { set bus [list [lindex $strap 0] [expr {[$pad yMax] - $strap_far}] [lindex $strap 2] [expr {[$pad yMax] - $bus_near}]] }
      north { set bus [list [lindex $strap 0] [expr {[$pad yMin] + $bus_near}] [lindex $strap 2] [expr {[$pad yMin] + $strap_far}]] }
    }
    # A strap on TopMetal2 that starts on the pad's own TopMetal2 pin gets no cuts onto the bus: the pad joins
    # that pin to its bus with TopVia2 cuts of its own, which its LEF does not show, and cuts drawn here would fall
    # on them.
    if {$layer ne $top1 && $pin_far eq ""} {
      via_array $swire $via $bus
    }
    if {$layer ne $ring_layer} {
      lassign $strap x0 y0 x1 y1
      via_array $swire $via [list [expr {max($x0, [lindex $line 0])}] [expr {max($y0, [lindex $line 1])}] \
        [expr {min($x1, [lindex $line 2])}] [expr {min($y1, [lindex $line 3])}]]
    }
  }
  incr fed
}
if {$fed != 12} {
  error "$fed supply pads feed the ring, twelve expected"
}
