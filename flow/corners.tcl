# Slow and fast corners, and the functional and shift modes, for the stages from the clock tree on

proc read_corner_inputs {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# The shift mode is timed beside the functional one, so that hold repair also covers the scan paths and the
# capture paths between the domains that test_mode merges onto core_clk.
proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}

proc read_timed_stage {name} {
  read_corner_inputs
  read_db $::env(BUILD_DIR)/$name/$name.odb
  set ::clock_tree_built 1
  read_modes
  source $::env(RC_SETTINGS)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

# worst setup and hold slack and setup TNS in each scene
proc write_slack_summary {file title} {
  set stream [open $file a]
  puts $stream $title
  puts $stream [format "  %-11s %9s %9s %9s" scene setup_wns setup_tns hold_wns]
  foreach scene {slow fast shift_slow shift_fast} {
    puts $stream [format "  %-11s %9.3f %9.3f %9.3f" $scene [sta::worst_slack -max -scene $scene] \
      [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  close $stream
}
