# Placed timing at the slow corner, with the SDC's derates and uncertainty and ideal clocks

source flow/common.tcl
read_stage scan
estimate_parasitics -placement
set folder $::env(BUILD_DIR)/timing

# worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $folder/worst_paths.txt

report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $folder/hold_paths.txt

# SRAM read paths, the worst through each macro's data outputs
file delete $folder/sram_paths.txt
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  report_checks -path_delay max -through $outputs -digits 3 >> $folder/sram_paths.txt
}

# summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set stream [open $folder/summary.txt w]
puts $stream [format "setup WNS  %.3f ns" $wns]
puts $stream [format "setup TNS  %.3f ns" $tns]
puts $stream [format "hold WNS   %.3f ns" $hold]
foreach group {core_clk smp_clk spi_sck wf_launch wf_clk} {
  set paths [find_timing_paths -path_group $group -path_delay max]
  if {[llength $paths]} {
    puts $stream [format "%-10s %.3f ns" $group [get_property [lindex $paths 0] slack]]
  }
}
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match sg13g2_Filler* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $stream [format "cells      %d (%.0f um2 of standard cells)" $cells $area]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set path [lindex [find_timing_paths -through [get_pins -of_objects $macro -filter "direction == output"]] 0]
  puts $stream [format "SRAM read  %.3f ns  %s" [get_property $path slack] [get_full_name $macro]]
}
close $stream
