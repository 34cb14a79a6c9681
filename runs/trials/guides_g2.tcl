# Placement guide trial g2 of record closure-floorplan; not part of the flow. To repeat it, source this file in
# flow/place.tcl just before global_placement, with GUIDE_TYPE=INCLUSIVE in the environment.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

proc unit_fence {name box pattern} {
  set block [ord::get_db_block]
  set box [lmap value $box { expr {int($value)} }]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType $::env(GUIDE_TYPE)
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "guide $name: $count cells in [lmap value $box { format %.1f [ord::dbu_to_microns $value] }]"
}

# sample FIFO and slot control on the west edge, level with the middle of the sample pads
set pad_y {}
foreach inst [$block getInsts] {
  if {[string match u_pad_smp_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set pad_mid [expr {([tcl::mathfunc::min {*}$pad_y] + [tcl::mathfunc::max {*}$pad_y]) / 2}]
set fifo_half [expr {0.085 * $core_height}]
unit_fence fifo_guide [list [$core xMin] [expr {$pad_mid - $fifo_half}] [expr {[$core xMin] + 0.08 * $core_width}] \
  [expr {$pad_mid + $fifo_half}]] {^u_core\.u_(fifo|slot)\.}

# first lanes beside the delay line's SRAM, east of it
set delay_ram [[$block findInst u_core.u_dly.u_dly_ram.u_macro] getBBox]
set halo [ord::microns_to_dbu $macro_halo]
unit_fence lane_start_guide [list [expr {[$delay_ram xMax] + 2 * $halo}] [expr {[$delay_ram yMin] - 0.1 * $core_height}] \
  [expr {[$delay_ram xMax] + 2 * $halo + 0.17 * $core_width}] [$core yMax]] \
  {^u_core\.u_cor\.g_lane\[[012]\]\.}
