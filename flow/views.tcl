# Hand-off views of the routed chip: abstract, netlists and scan chain order, parasitics, or one corner's timing model

source flow/common.tcl
set folder $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/route/route.odb
set block [ord::get_db_block]

# timing model of one corner
# Only this corner's libraries are loaded: with several corners in one session the fast model takes the slow
# clock-to-output. The views' SDC has no driving cell on the inputs, which would count in every arc.
if {$step eq "timing"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  set corner $::env(VIEW_CORNER)
  file mkdir $folder/lib
  write_timing_model -library_name evaporite_$corner $folder/lib/evaporite_$corner.lib
  report_checks -path_delay max -digits 3 > $folder/logs/timing_$corner.paths
  report_checks -path_delay min -digits 3 >> $folder/logs/timing_$corner.paths
  set setup [format %.3f [sta::worst_slack -max]]
  set hold [format %.3f [sta::worst_slack -min]]
  puts "timing model $corner: setup $setup ns, hold $hold ns"
  exit
}

# parasitics with the flow's rules, where no sign-off extraction of this layout exists
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)
  exit
}

# abstract and netlists
if {$step eq "abstract"} {
  file mkdir $folder/lef
  write_abstract_lef $folder/lef/evaporite.lef

  # netlists
  # The physical cells are found by their LEF class: filler and decap, diodes, pad fillers and corners, and the
  # bond pads. Spare cells are logic cells and stay in both.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
        lappend physical [$master getName]
      }
    }
  }
  set used {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
      dict incr used $name
    }
  }
  file mkdir $folder/verilog
  write_verilog -remove_cells [dict keys $used] $folder/verilog/evaporite.v
  write_verilog -include_pwr_gnd $folder/verilog/evaporite_physical.v
  set stream [open $folder/verilog/physical_cells.txt w]
  dict for {name count} $used {
    puts $stream [format "%-24s %7d" $name $count]
  }
  close $stream
  exit
}

if {$step ne "chains"} {
  stage_error "unknown view step $step"
}

# scan chain order
# Each chain is followed back from its scan_out gate to its scan_in pad, through the buffers and delay cells that
# repair put on the scan path, and listed from scan_in.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stage_error "net [$net getName] has no driver"
}

set report [open $::env(VIEW_CHAIN_REPORT)]
set expected {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain flops lockups first last]} {
    dict set expected $chain [list $flops $lockups [string map {\\ ""} $first] [string map {\\ ""} $last]]
  }
}
close $report

# Repair may have resized the scan flops and latches, so any drive strength counts.
set scan_family [regsub {_\d+$} $::env(SCAN_CELL) ""]
set lockup_family [regsub {_\d+$} $::env(LOCKUP_CELL) ""]
set stream [open $folder/scan_chains.txt w]
puts $stream [format "%-5s %-5s %-7s %-16s %s" chain place kind cell instance]
set problems {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    stage_error "scan chain $chain has no scan_out_gate_$chain"
  }
  set net [[$gate findITerm A] getNet]
  set elements {}
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[$inst getName] eq "u_pad_scan_in_$chain"} break
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ${scan_family}_* $cell]} {
      if {[[$driver getMTerm] getName] eq "Q_N"} { set inverted [expr {!$inverted}] }
      lappend elements [list flop $cell [string map {\\ ""} [$inst getName]]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match ${lockup_family}_* $cell]} {
      lappend elements [list lock-up $cell [string map {\\ ""} [$inst getName]]]
      set net [[$inst findITerm D] getNet]
    } else {
      stage_error "scan chain $chain reaches $cell [$inst getName]"
    }
    if {$net eq "NULL"} {
      stage_error "scan chain $chain is open at [$inst getName]"
    }
  }
  set elements [lreverse $elements]
  set flops 0
  set place 0
  foreach element $elements {
    lassign $element kind cell name
    if {$kind eq "flop"} { incr flops }
    puts $stream [format "%-5d %-5d %-7s %-16s %s" $chain $place $kind $cell $name]
    incr place
  }
  set lockups [expr {[llength $elements] - $flops}]
  set flop_names [lmap element $elements { if {[lindex $element 0] ne "flop"} continue; lindex $element 2 }]
  set traced [list $flops $lockups [lindex $flop_names 0] [lindex $flop_names end]]
  puts "scan chain $chain: $flops flops, $lockups lock-up latches[expr {$inverted ? ", inverting" : ""}]"
  if {![dict exists $expected $chain] || [dict get $expected $chain] ne $traced} {
    lappend problems "chain $chain traced as {$traced}, the scan report has\
      {[expr {[dict exists $expected $chain] ? [dict get $expected $chain] : "nothing"}]}"
  }
}
close $stream
if {[llength $problems]} {
  stage_error "scan chains differ from $::env(VIEW_CHAIN_REPORT): [join $problems {; }]"
}
puts "scan chains: order written, counts and ends as in the scan report"
