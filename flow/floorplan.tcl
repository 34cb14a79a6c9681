# Floorplan: die, pad ring, macros, keep-out corner, scan cells and power grid

source flow/common.tcl
read_design_inputs
read_verilog $::env(NETLIST)
link_design evaporite
read_sdc $::env(FLOW_SDC)
source $::env(GEOMETRY)

# die and core
lassign $core_box core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area $core_box -site CoreSite

# routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
# The pads' supply pins join the chip's nets before the ring is abutted, or abutment makes nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $::env(PAD_RING_OFFSET)
place_pads -row IO_WEST $::env(PADS_WEST)
place_pads -row IO_EAST $::env(PADS_EAST)
place_pads -row IO_NORTH $::env(PADS_NORTH)
place_pads -row IO_SOUTH $::env(PADS_SOUTH)
place_corners sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_io_terminals */pad
remove_io_rows

# macros, unrotated, pins towards the logic
foreach place $macro_places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-out corner
# The corner is held for the process monitor and trim fuses: no row, cell, wire, via or strap may enter it.
# Rows end 2 um short of it, also the row right below it, whose rail would otherwise touch it. A placement
# blockage keeps cells out, and an obstruction on every routing and cut layer keeps out the router and the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [lmap value $keepout_box { ord::microns_to_dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
set row_end [expr {$keep_x0 - [ord::microns_to_dbu 2.0]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keep_y0 || [$box xMax] <= $row_end} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 $keep_y1
  }
}

# scan cells
source flow/scan_swap.tcl

# power grid
source flow/pdn.tcl

# checks
check_macros
check_supplies 1
write_stage floorplan
