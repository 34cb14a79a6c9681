# Detailed route on Metal2 to Metal5, filler, checks and routed timing

source flow/common.tcl
source flow/corners.tcl
read_timed_stage grt
source $::env(GEOMETRY)
set block [ord::get_db_block]
set folder $::env(BUILD_DIR)/route
file delete $folder/summary.txt

# detailed route
# The router's own antenna cure bridges over the top signal layer, up to TopMetal2 and into the core ring, so it is
# left out. Diodes in the sites that decap left free cure what remains, and the router then joins them.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

# Decap leaves few free sites, so decap cells within 20 um of each gate that an antenna check names come out to
# make room for its diode.
proc clear_decap_near {report} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 20.0]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {line name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+} $text] {
    set inst [$block findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "antennas: $removed decap cells taken out beside [llength $boxes] gates"
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $folder/drc.rpt -verbose 1 -skip_antennas
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $folder/antennas_$round.txt]
  puts "antenna round $round: $antennas violations"
  if {$antennas == 0} break
  clear_decap_near $folder/antennas_$round.txt
  repair_antennas $::env(DIODE_CELL) -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $folder/drc.rpt -verbose 1 \
    -skip_antennas
}

# What diodes can't cure is left to the router's bridges, which stay on the signal layers for a violation on
# Metal4 or below.
if {[check_antennas] > 0} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $folder/drc.rpt -verbose 1
}

# late decap and filler
# With the last diodes in, decap takes every gap that it fits, and only the narrower gaps get filler. The router
# then clears any wire that comes too close to a new cell.
filler_placement -prefix DECAP_LATE_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
foreach inst [$block getInsts] {
  if {[string match DECAP_LATE_* [$inst getName]] && [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_connect
detailed_route -check_only -output_drc $folder/drc_decap.rpt
set stream [open $folder/drc_decap.rpt]
set late_violations [regexp -all {violation type} [read $stream]]
close $stream
puts "late decap: $late_violations router violations"
if {$late_violations > 0} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $folder/drc.rpt -verbose 1 \
    -skip_antennas
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# decap and filler as shares of the row sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set decap_sites 0
set fill_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sites [expr {[$master getWidth] / $site_width}]
  if {[$master getName] in $::env(DECAP_CELLS)} {
    incr decap_sites $sites
  } elseif {[$master getName] in $::env(FILL_CELLS)} {
    incr fill_sites $sites
  }
}
set stream [open $folder/summary.txt a]
puts $stream [format "decap              %.1f%% of the row sites" [expr {100.0 * $decap_sites / $row_sites}]]
puts $stream [format "filler             %.2f%% of the row sites" [expr {100.0 * $fill_sites / $row_sites}]]
close $stream

# checks
set antennas [check_antennas -report_file $folder/antennas.txt]
detailed_route -check_only -output_drc $folder/drc_check.rpt
set stream [open $folder/drc_check.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
set stream [open $folder/summary.txt a]
puts $stream "router violations  $violations"
puts $stream "antenna violations $antennas"
close $stream

# keep-out corner
# No instance, wire, via or special wire may reach into the corner.
lassign [lmap value $keepout_box { ord::microns_to_dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
proc in_keepout {x0 y0 x1 y1} {
  expr {$x1 > $::keep_x0 && $x0 < $::keep_x1 && $y1 > $::keep_y0 && $y0 < $::keep_y1}
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders [$inst getName] }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL" || ![in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend intruders [$net getName]
      break
    }
  }
}
if {[llength $intruders]} {
  stage_error "[llength $intruders] objects in the keep-out corner, such as [lrange [lsort -unique $intruders] 0 4]"
}
puts "keep-out corner: empty"

check_supplies
write_stage route

# routed timing
# The router's patches are dropped by extraction, so the database and DEF are written first.
extract_routed
write_slack_summary $folder/summary.txt "after detailed route, extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  -scenes {fast shift_fast} > $folder/hold_paths.txt
report_design_area >> $folder/summary.txt
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_Filler* $master] || [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] \
    || $master in {sg13g2_Corner bondpad_70x70}} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $folder/route.v
