# Procedures and settings shared by the layout stages

set_thread_count $::env(FLOW_THREADS)

proc read_design_inputs {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_design_inputs
  read_db $::env(BUILD_DIR)/$name/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::env(RC_SETTINGS)
}

proc write_stage {name} {
  set folder $::env(BUILD_DIR)/$name
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

# extraction of the routed layout for timing
# The bond pads go first. The extraction would take each of their six pin plates for a wire of its own over the
# substrate (1.62 pF a pad, against 0.10 to 0.35 pF by the technology's figures), and the constraints count the
# bond pads as the ports' wire load. Nothing may write the database after this.
proc extract_routed {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BONDPAD_CELL)} {
      odb::dbInst_destroy $inst
    }
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

proc stage_error {text} {
  puts "FLOW ERROR: $text"
  exit 1
}

# Each macro lies in the core, clear of the keep-out corner and of the other macros, on the manufacturing grid,
# unrotated and fixed.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [ord::microns_to_dbu 0.005]
  set core [$block getCoreArea]
  lassign [lmap value $::keepout_box { ord::microns_to_dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      stage_error "macro $name is turned ([$inst getOrient])"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      stage_error "macro $name leaves the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      stage_error "macro $name is off the manufacturing grid"
    }
    if {$x1 > $keep_x0 && $y1 > $keep_y0} {
      stage_error "macro $name enters the keep-out corner"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        stage_error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $boxes] != 35} {
    stage_error "[expr {[llength $boxes] / 5}] macros placed, seven expected"
  }
  puts "macros: 7 placed, fixed, unrotated and clear"
}

# Every supply pin of every instance is on a supply net, and each core supply net is one connected grid. The
# nets have no ports: the pads feed them.
proc check_supplies {{floorplanning 0}} {
  global_connect
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} {
    stage_error "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning -dont_require_terminals
    } else {
      check_power_grid -net $net -dont_require_terminals
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# Every timing endpoint has a constraint. A port that is itself the source of a clock (the forwarded wf_clk) has
# no data check and is not counted.
proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set open {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    if {$name ni $clock_ports} {
      lappend open $name
    }
  }
  close $stream
  if {[llength $open]} {
    stage_error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
  puts "constraints: every endpoint constrained"
}
