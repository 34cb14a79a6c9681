# Clock trees, then setup and hold repair at the slow and fast corners

source flow/common.tcl
source flow/corners.tcl
read_corner_inputs
read_db $::env(BUILD_DIR)/scan/scan.odb
read_sdc -mode func $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set folder $::env(BUILD_DIR)/cts
file delete $folder/summary.txt

# clock trees
# One tree from core_clk reaches every register and SRAM clock pin, through the clock muxes of the sample and
# SPI domains and of the frame port's launch clock, and through the clock gates. The leaves keep to the kit's
# fanout limit of 8, and the slew at the clock pins is held at the slow corner to what sign-off allows at typical.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_slew $::env(CTS_MAX_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $folder/cts.txt

# MISO register
# spi_miso has the chip's tightest port budget, and most of it goes in the two pads. Its register takes the
# falling edge through an inverter that the tree leaves below one of its leaves, so it was clocked 0.5 ns after
# the other SPI port registers. The inverter now takes the SPI clock straight from the clock mux, as a strong
# cell beside it. Hold into the register only gains from the earlier clock, and repair below sees the rest.
set block [ord::get_db_block]
set miso [get_cells -hierarchical u_core.u_spi.miso_bit*]
if {[llength $miso] != 1} {
  stage_error "expected one MISO register, found [llength $miso]"
}
set miso [$block findInst [get_full_name $miso]]
set miso_clock [[$miso findITerm CLK] getNet]
set inverter {}
foreach iterm [$miso_clock getITerms] {
  if {[$iterm isOutputSignal]} { set inverter [$iterm getInst] }
}
if {$inverter eq {} || ![string match sg13g2_inv_* [[$inverter getMaster] getName]] \
  || [llength [$miso_clock getITerms]] != 2} {
  stage_error "the MISO register's clock is not an inverter of its own"
}
set spi_mux [$block findInst u_core.u_spi_clk_mux.u_cell]
set leaf_net [[$inverter findITerm A] getNet]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect [[$spi_mux findITerm X] getNet]
$inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
lassign [$spi_mux getLocation] mux_x mux_y
$inverter setLocation [expr {$mux_x + [[$spi_mux getMaster] getWidth]}] $mux_y

# The leaf that fed the inverter alone now drives nothing.
if {[llength [$leaf_net getITerms]] == 1} {
  set leaf [[lindex [$leaf_net getITerms] 0] getInst]
  puts "MISO register: [$inverter getName] on the SPI clock mux, leaf [$leaf getName] removed"
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
}

# propagated clocks
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
write_slack_summary $folder/summary.txt "after the tree"

# setup, then hold
# Delay cells are freed for hold repair alone. The SRAMs' hold time at the data and address pins is about 0.9 ns,
# so hold is repaired with margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
estimate_parasitics -placement
write_slack_summary $folder/summary.txt "after repair"

# reports
report_clock_skew > $folder/skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  -scenes {fast shift_fast} > $folder/hold_paths.txt
report_design_area >> $folder/summary.txt

check_supplies
write_stage cts
