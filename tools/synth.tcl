# Synthesis of the chip at the slow corner, for gatesyn.
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES.., with LIB_FILES and LEF_FILES in the environment

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count $::env(FLOW_THREADS)

# libraries of the slow corner, cells first and macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# wires of the process, in place of the library's wire load model
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# cells
# Every register is built as sg13g2_dfrbp_1, which the floorplan swaps for its scan twin sg13g2_sdfrbp_1 (gatesyn
# maps no register onto a scan cell). Pads, clock gates, lock-up latches, delay cells and the kit's probe and hold
# cells are placed by hand or by the layout, never by synthesis.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
}

# registers
# Registers keep their names and are neither merged nor dropped when equal or constant from reset, so that the
# netlist can be proved against the RTL register by register, and replicated pipeline registers survive.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top evaporite {*}$sources
read_sdc -read_dir [file dirname $sdc] $sdc

# every pad stays, also those whose core side nothing reads before the scan chains are stitched
set_dont_touch [get_cells u_pad_*]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
