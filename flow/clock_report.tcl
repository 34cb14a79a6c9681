# Clock latency and skew by sink group at one corner, on the routed layout, and the paths between the groups

source flow/common.tcl
set corner $::env(CLOCK_CORNER)
set folder $::env(BUILD_DIR)/clock_report
file mkdir $folder
set report $folder/$corner.txt

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$::env(BUILD_DIR)/route/route.odb"}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)

# parasitics
# Sign-off's SPEF of the corner where it exists, else the router's extraction, which the summary names.
if {[file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "sign-off SPEF $::env(CLOCK_SPEF)"
} else {
  extract_routed
  set parasitics "router's extraction (no file $::env(CLOCK_SPEF))"
}

# sink groups
# A register belongs to a gated group when its clock pin is reached through a clock gate. The tree's own buffers
# and inverters are passed on the way back from the pin.
proc clock_source_cell {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

proc pin_clocks {pin} {
  lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

set block [ord::get_db_block]
set sinks {}
set sink_of_inst [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set kind ""
  if {[[$inst getMaster] isBlock]} {
    set kind sram
    set pins {A_CLK}
  } elseif {[regexp {^sg13g2_s?dfr|^sg13g2_sdfbbp} $master]} {
    set kind flop
    set pins {CLK}
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    set kind gate
    set pins {CLK}
  } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
    set kind latch
    set pins [expr {[string match sg13g2_dll* $master] ? {GATE_N} : {GATE}}]
  } elseif {[regexp {^sg13g2_mux2_} $master]} {
    set kind mux
    set pins {A0 A1}
  } else {
    continue
  }
  foreach pin_name $pins {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} continue
    set clocks [pin_clocks $pin]
    if {![llength $clocks]} continue
    switch $kind {
      sram { set group "SRAM clock pins" }
      gate { set group "clock gates [join $clocks /]" }
      latch { set group "lock-up latches" }
      mux { set group "clock muxes, [join $clocks /] in" }
      flop {
        set source [clock_source_cell [$inst findITerm CLK]]
        set gated [expr {$source ne "" && [regexp {lgcp} [[$source getMaster] getName]]}]
        set group "flops [join $clocks /][expr {$gated ? ", gated" : ""}]"
      }
    }
    lappend sinks [list $group $pin [join $clocks /]]
    dict set sink_of_inst [get_full_name [get_property $pin instance]] $group
  }
}
foreach port [get_ports -quiet wf_clk] {
  lappend sinks [list "wf_clk port" $port [join [pin_clocks $port] /]]
}

# paths between groups
# The worst path into every endpoint. Ports count as a group of their own.
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_property $pin instance]
}

proc group_of {inst sink_of_inst} {
  if {$inst eq "" || [string match "clock *" $inst]} {
    return ports
  }
  if {[dict exists $sink_of_inst $inst]} {
    return [dict get $sink_of_inst $inst]
  }
  return other
}

set crossings [dict create]
foreach check {max min} {
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[$path_end is_unconstrained]} continue
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [owner $start]
    set to [owner $end]
    set capture_clock [get_property $path_end endpoint_clock]
    if {$to eq "" && $capture_clock ne "NULL" && $capture_clock ne ""} {
      set to "clock [get_name $capture_clock]"
    }
    set key [list $check [group_of $from $sink_of_inst] [group_of $to $sink_of_inst]]
    dict lappend crossings $key [list [expr {[$path_end slack] * 1e9}] $from $to [get_full_name $start] \
      [get_full_name $end]]
  }
}

# SRAMs and their neighbours
# For each macro: the worst read path into its output registers, the worst path leaving those registers, and the
# worst setup and hold paths into its inputs, with the registers at each end.
proc worst_end {check args} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack {*}$args]
  set ends [lmap path_end $ends { expr {[$path_end is_unconstrained] ? [continue] : $path_end} }]
  if {![llength $ends]} {
    return [list "" {} {}]
  }
  set worst [expr {[get_property [lindex $ends 0] slack] * 1.0}]
  list $worst [lsort -unique [lmap path_end $ends { owner [get_property $path_end startpoint] }]] \
    [lsort -unique [lmap path_end $ends { owner [get_property $path_end endpoint] }]]
}

set macros {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  lassign [worst_end max -from $macro] read_slack - read_registers
  lassign [worst_end max -from [get_cells $read_registers]] next_slack
  lassign [worst_end max -to $inputs] write_slack write_registers
  lassign [worst_end min -to $inputs] hold_slack hold_registers
  lappend macros [list $name $read_slack $read_registers $next_slack $write_slack $hold_slack \
    [lsort -unique [concat $write_registers $hold_registers]]]
}

# latency of each sink
# Derates are taken off, so the latencies are the tree's nominal delays. The edge of a sink is the clock's last
# ideal edge before its arrival: inverted sinks (the SPI's falling-edge flops) count from the falling edge.
unset_timing_derate
set latency [dict create]
set latency_of_inst [dict create]
foreach sink $sinks {
  lassign $sink group pin clocks
  set arrival [get_property $pin arrival_max_rise]
  set clock [lindex [get_property $pin clocks] 0]
  set period [get_property $clock period]
  set scale [expr {$period / [$clock period]}]
  set edge 0.0
  foreach time [lmap time [$clock waveform] { expr {$time * $scale} }] {
    if {$time <= $arrival + 1e-6 && $time > $edge} {
      set edge $time
    }
  }
  set cycles [expr {floor(($arrival - $edge) / $period)}]
  set value [expr {$arrival - $edge - $cycles * $period}]
  dict lappend latency $group [list $value [get_full_name $pin] $clocks]
  if {[get_property $pin is_port]} {
    dict set latency_of_inst "clock $clocks" $value
  } else {
    dict set latency_of_inst [get_full_name [get_property $pin instance]] $value
  }
}

# The skew that a path sees is the nominal latency at its capture register less that at its launch register. The
# timer's own figure (PathEnd clk_skew) leaves the source latency of a generated clock out on one side, which gave
# 2.6 ns of false skew between two wf_launch flops, so it is not used. An output captured by the forwarded wf_clk
# counts that clock's latency at its port, and other ports have no skew.
proc path_skew {from to latency_of_inst} {
  if {![dict exists $latency_of_inst $from] || ![dict exists $latency_of_inst $to]} {
    return ""
  }
  expr {[dict get $latency_of_inst $to] - [dict get $latency_of_inst $from]}
}

# report
proc skew_text {skew} {
  if {$skew eq ""} {
    return [format %8s -]
  }
  format %8.3f $skew
}

set stream [open $report w]
puts $stream "Clock latency and skew by sink group, corner $corner, functional mode"
puts $stream "database  [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$::env(BUILD_DIR)/route/route.odb"}]"
puts $stream "parasitics $parasitics"
puts $stream ""
puts $stream "Latency is the nominal delay from the clock's source to the sink's clock pin (ns, derates off)."
puts $stream [format "%-28s %-16s %6s %7s %7s %7s %7s" group clock sinks min mean max spread]
set group_order {}
dict for {group entries} $latency {
  lappend group_order $group
}
set group_order [lsort $group_order]
foreach group $group_order {
  set values [lmap entry [dict get $latency $group] { lindex $entry 0 }]
  set clocks [lsort -unique [lmap entry [dict get $latency $group] { lindex $entry 2 }]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $stream [format "%-28s %-16s %6d %7.3f %7.3f %7.3f %7.3f" $group [join $clocks ,] [llength $values] \
    $low $mean $high [expr {$high - $low}]]
}
puts $stream ""
puts $stream "Earliest and latest sink of each group"
foreach group $group_order {
  set sorted [lsort -real -index 0 [dict get $latency $group]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  puts $stream [format "  %-28s %7.3f %s" $group $low $low_pin]
  puts $stream [format "  %-28s %7.3f %s" "" $high $high_pin]
}

foreach check {max min} title {"Setup (max) paths" "Hold (min) paths"} {
  puts $stream ""
  puts $stream "$title by launch and capture group, worst path into each endpoint, slack derated as in timing (ns)"
  puts $stream "Skew is the nominal latency at the capture register less that at the launch register. Bounds of"
  puts $stream "set_max_delay between clocks are listed too, though they ignore clock latency."
  puts $stream [format "%-28s %-28s %6s %8s %8s %8s %8s" launch capture ends worst skew "skew lo" "skew hi"]
  set rows {}
  dict for {key records} $crossings {
    lassign $key kind from_group to_group
    if {$kind ne $check} continue
    set worst [lindex [lsort -real -index 0 $records] 0]
    lassign $worst slack from to start end
    set skews {}
    foreach record $records {
      set skew [path_skew [lindex $record 1] [lindex $record 2] $latency_of_inst]
      if {$skew ne ""} {
        lappend skews $skew
      }
    }
    lappend rows [list $from_group $to_group [llength $records] $slack [path_skew $from $to $latency_of_inst] \
      $skews $start $end]
  }
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from_group to_group count slack skew skews
    set text [list [format %8.3f $slack] [skew_text $skew]]
    if {[llength $skews]} {
      lappend text [format %8.3f [tcl::mathfunc::min {*}$skews]] [format %8.3f [tcl::mathfunc::max {*}$skews]]
    } else {
      lappend text [format %8s -] [format %8s -]
    }
    puts $stream [format "%-28s %-28s %6d %s" $from_group $to_group $count [join $text " "]]
  }
  puts $stream ""
  puts $stream "Worst path of each pair between different groups: slack, skew, launch and capture pins"
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from_group to_group count slack skew skews start end
    if {$from_group eq $to_group} continue
    puts $stream [format "  %8.3f %s  %s -> %s" $slack [skew_text $skew] $start $end]
  }
}
puts $stream ""
puts $stream "SRAMs and the registers around them (slack derated as in timing, latency nominal, ns)"
puts $stream "read: SRAM to its output registers; next: from those registers on; write and hold: into the SRAM's"
puts $stream "inputs. Latency of the SRAM's clock pin, and the mean of its output registers and of the registers"
puts $stream "that drive its inputs on the worst write and hold paths."
puts $stream [format "%-40s %7s %7s %7s %7s %8s %8s %8s" SRAM read next write hold "lat SRAM" "lat out" "lat in"]
proc mean_latency {registers latency_of_inst} {
  set values {}
  foreach register $registers {
    if {[dict exists $latency_of_inst $register]} {
      lappend values [dict get $latency_of_inst $register]
    }
  }
  if {![llength $values]} {
    return [format %8s -]
  }
  format %8.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc slack_text {slack} {
  if {$slack eq ""} {
    return [format %7s -]
  }
  format %7.3f $slack
}
foreach macro $macros {
  lassign $macro name read_slack read_registers next_slack write_slack hold_slack input_registers
  puts $stream [format "%-40s %s %s %s %s %s %s %s" $name [slack_text $read_slack] [slack_text $next_slack] \
    [slack_text $write_slack] [slack_text $hold_slack] [mean_latency [list $name] $latency_of_inst] \
    [mean_latency $read_registers $latency_of_inst] [mean_latency $input_registers $latency_of_inst]]
}
close $stream

if {![llength $sinks] || ![dict size $crossings]} {
  stage_error "clock report: no sinks or no paths found"
}
puts "clock report: [llength $sinks] sinks in [llength $group_order] groups, written to $report"
