# Setup and hold slack of every port path, and the output pads' slew, at one corner in one mode

source flow/common.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$::env(BUILD_DIR)/route/route.odb"}]
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
extract_routed

# A clock port's slack is that of the whole tree behind it, so only its name is listed.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc slack_text {value} {
  if {$value eq "INF" || $value > 1e20} { return "-" }
  format %.3f $value
}

set stream [open $::env(PORT_REPORT) w]
puts $stream "corner $::env(PORT_CORNER) mode $::env(PORT_MODE)"
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    puts $stream [format "port %-14s %-6s clock" $port $direction]
    continue
  }
  puts $stream [format "port %-14s %-6s setup %8s hold %8s" $port $direction \
    [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
}

# output pads into the board's load
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
  set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
  puts $stream [format "slew %-14s %-24s rise %.3f fall %.3f" $port [get_full_name $driver] \
    [get_property $driver slew_max_rise] [get_property $driver slew_max_fall]]
}
close $stream
puts "port timing: $::env(PORT_REPORT)"
