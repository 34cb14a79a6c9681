# Worst setup path of each class of the datapath at the slow corner: placed with ideal clocks (CLASS_STAGE = scan), or
# routed and extracted (CLASS_STAGE = route)

source flow/common.tcl
set stage $::env(CLASS_STAGE)
read_stage $stage
if {$stage eq "route"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  extract_routed
} else {
  estimate_parasitics -placement
}

# classes by their start registers and end pins, the data inputs of registers or the SRAMs' inputs
set classes {
  broadcast   {-from {u_core.u_cor.group_*} -to {u_core.u_cor.g_lane*/D}}
  lanes       {-to {u_core.u_cor.g_lane*/D}}
  direct      {-from {u_core.u_cor.g_lane*.u_lane.dir*} -to {u_core.u_cor.g_lane*/D}}
  drain       {-to {u_core.u_cor.u_drain*/D}}
  sub_write   {-from {u_core.u_cor.u_drain*} -to {u_core.u_sub_banks*u_macro/A_*}}
  sub_read    {-from {u_core.u_sub_banks*u_macro}}
  transform   {-to {u_core.u_dop*/D}}
  map_banks   {-to {u_core.u_map_banks*u_macro/A_*}}
  feed        {-to {u_core.u_feed*/D}}
  frame_port  {-to {u_core.u_wfo*/D}}
}

set stream [open $::env(CLASS_REPORT) w]
puts $stream [format "%-11s %9s  %s" class setup "worst path"]
foreach {name selection} $classes {
  set args {}
  foreach {option pattern} $selection {
    if {[string match */* $pattern]} {
      lappend args $option [get_pins -hierarchical -quiet $pattern]
    } else {
      lappend args $option [get_cells -hierarchical -quiet $pattern]
    }
  }
  set path [lindex [find_timing_paths {*}$args -path_delay max] 0]
  if {$path eq {}} {
    stage_error "no path in class $name"
  }
  puts $stream [format "%-11s %9.3f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream
