# Bond pads, spare-cell groups, global route, antenna repair, repair at global route and decap

source flow/common.tcl
source flow/corners.tcl
read_timed_stage cts
source $::env(GEOMETRY)
set block [ord::get_db_block]
set folder $::env(BUILD_DIR)/grt
file delete $folder/summary.txt

# bond pads
# Each pad gets its bond pad outboard, between the pad and the seal ring, on the pad's own net.
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(BONDPAD_CELL) -offset $::env(BONDPAD_OFFSET) {*}$pads

# signal ports
# Each signal port keeps one pin, on the Metal5 edge of its pad's pad pin, so that no signal net reaches above
# Metal5 and the router sees one pin a port. The bond pad joins that pin through the pad's own metal.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pad_pin {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq {}} {
    stage_error "port [$bterm getName] has no pad"
  }
  set box {}
  set transform [[$pad_pin getInst] getTransform]
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $metal5} {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {$box eq {}} {
    stage_error "pad pin of port [$bterm getName] has no Metal5 shape"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 {*}$box
  $bpin setPlacementStatus FIRM
}

# spare-cell groups
# A group sits on each point of a square grid over the core that is clear of the SRAMs and the keep-out
# corner. Every input is tied low, a tie cell to eight pins at most, and dont_touch keeps repair off them.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set halo [ord::microns_to_dbu $macro_halo]
set core [$block getCoreArea]
lassign [lmap value $keepout_box { ord::microns_to_dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
set blocked [list [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc add_spare_group {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pins {}
  set cells {}
  set number 0
  foreach master $::env(SPARE_CELLS) {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$number]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    incr number
  }
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tie$first]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend cells $tie
    set net [odb::dbNet_create $block spare_${index}_low$first]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    set_dont_touch [get_nets [$net getName]]
  }
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  lappend ::spare_places [list $x $y]
}

set spare_places {}
set groups 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[is_blocked $x $y]} continue
    add_spare_group $groups $x $y
    incr groups
  }
}

# Cells beside the SRAMs can be farther than the reach from every grid point: each farthest cell gets a group of
# its own until none is.
proc farthest_cell {} {
  set worst 0
  set where {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest inf
    foreach place $::spare_places {
      lassign $place px py
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [list $x $y]
    }
  }
  list $worst {*}$where
}
lassign [farthest_cell] worst far_x far_y
while {$worst > $reach} {
  add_spare_group $groups $far_x $far_y
  incr groups
  lassign [farthest_cell] worst far_x far_y
}

# pad input diodes
# The output pads' abstract gives their c2p inputs no gate area, so antenna repair never judges the nets that
# drive them. Each such net gets a diode at the core's edge next to the pin.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set pad_diodes 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
  set pad_input [$inst findITerm c2p]
  if {[$pad_input getNet] eq "NULL"} {
    stage_error "output pad [$inst getName] has no input net"
  }
  set box [$pad_input getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master pad_diode_[$inst getName]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$pad_input getNet]
  incr pad_diodes
}
puts "pad input diodes: $pad_diodes"
global_connect
detailed_placement
check_placement

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [farthest_cell] worst
set stream [open $folder/spares.txt w]
puts $stream [format "spare groups     %d" $groups]
puts $stream [format "spare cell area  %.0f um2, %.2f%% of the other cells' %.0f um2" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $stream [format "farthest cell    %.1f um from a group, after legalizing" [expr {$worst / [ord::microns_to_dbu 1.0]}]]
close $stream
if {$worst > $reach} {
  stage_error "a cell lies [expr {$worst / [ord::microns_to_dbu 1.0]}] um from the nearest spare group"
}

# global route
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $folder/congestion.rpt -verbose
estimate_parasitics -global_routing
write_slack_summary $folder/summary.txt "after global route"

# antennas, with margin for what detailed routing adds
# Diodes alone: the check at global route takes bridges for granted, but a bridge over a Metal5 wire would need
# TopMetal1, above the signal layers.
repair_antennas $::env(DIODE_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $folder/antennas.txt

# repair at global route, then the whole route again
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -congestion_report_file $folder/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing

# The new routes move hold at the SRAMs by some tens of picoseconds, so hold is repaired once more on them.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -congestion_report_file $folder/congestion_final.rpt -verbose
estimate_parasitics -global_routing
write_slack_summary $folder/summary.txt "after repair at global route"

# decap
# Decap takes every gap of four sites or more, and the filler that the narrower gaps get for now comes out again.
# Then enough decap cells, evenly spread, come out to leave the share of the row sites given by DIODE_ROOM free.
proc row_sites {} {
  set total 0
  foreach row [[ord::get_db_block] getRows] {
    incr total [$row getSiteCount]
  }
  return $total
}
proc used_sites {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set used 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    incr used [expr {[$master getWidth] / [$site getWidth]}]
  }
  return $used
}
set total_sites [row_sites]
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
set free [expr {$total_sites - [used_sites]}]
set wanted [expr {int($::env(DIODE_ROOM) * $total_sites)}]
set decaps {}
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} { lappend decaps $inst }
}
if {$free < $wanted} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set decap_sites 0
  foreach inst $decaps {
    incr decap_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
  set share [expr {double($wanted - $free) / $decap_sites}]
  set removed 0
  set owed 0.0
  foreach inst $decaps {
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set owed [expr {$owed + $share * $width}]
    if {$owed >= $width} {
      set owed [expr {$owed - $width}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decap: $removed cells taken out again for diode room"
}
global_connect
set decap_sites 0
set decap_count 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    incr decap_count
    incr decap_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
}
set free [expr {$total_sites - [used_sites]}]
set stream [open $folder/decap.txt w]
puts $stream [format "row sites   %d" $total_sites]
puts $stream [format "decap       %d cells, %d sites, %.1f%% of the row area" $decap_count $decap_sites \
  [expr {100.0 * $decap_sites / $total_sites}]]
puts $stream [format "free sites  %d, %.2f%% of the row area" $free [expr {100.0 * $free / $total_sites}]]
close $stream
check_placement

# reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  -scenes {fast shift_fast} > $folder/hold_paths.txt
report_design_area >> $folder/summary.txt

check_supplies
write_stage grt
