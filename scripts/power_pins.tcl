# Clock-pin power of every register on the workload, for the power record
#
# The power check's table holds a register's clock-pin power inside its internal power. Here the layout is loaded
# with the same parasitics and the workload's activity, each register's power is taken as it stands, and again
# with the activity of its data, scan, reset and output pins set to zero, which leaves its clock pin alone.
# Environment: PP_LIBS (typical corner), PP_LEFS, PP_DEF, PP_SPEF, PP_ACTIVITY (the power check's annotation),
# PP_OUT (a TSV).

foreach lib $::env(PP_LIBS) { read_liberty $lib }
foreach lef $::env(PP_LEFS) { read_lef $lef }
read_def $::env(PP_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PP_SPEF)] 1]
read_spef $::env(PP_SPEF)
sta::set_path_divider /
namespace eval ::so {}
source $::env(PP_ACTIVITY)

set scene [sta::cmd_scene]
set registers [all_registers -cells]
if {[llength $registers] == 0} { error "no registers in $::env(PP_DEF)" }

# as annotated
array set whole {}
foreach inst $registers {
  set whole([get_full_name $inst]) [sta::instance_power $inst $scene]
}

# clock pin alone
set quiet 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} continue
    sta::set_power_pin_activity $pin 0 0
    incr quiet
  }
}
puts "POWER PINS quiet $quiet"

set out [open $::env(PP_OUT) w]
puts $out "instance\tcell\tclock_pin_internal_w\tinternal_w\tswitching_w\tleakage_w"
foreach inst $registers {
  set name [get_full_name $inst]
  set clock_only [sta::instance_power $inst $scene]
  lassign $whole($name) internal switching leakage
  puts $out [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
    [expr {[lindex $clock_only 0]}] $internal $switching $leakage] \t]
}
close $out
puts "POWER PINS registers [llength $registers]"
