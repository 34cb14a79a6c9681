# Report-only synthesis of the chip with its hierarchy kept, for the cell count of each unit.
# Usage: gatesyn tools/synth_units.tcl OUT_DIR SDC RTL_FILES.., with LIB_FILES, LEF_FILES and REGISTER_POLICY
# (keep as in tools/synth.tcl, or free) in the environment

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count $::env(FLOW_THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# cells as in tools/synth.tcl
set_dont_use {
  sg13g2_IOPad*
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set_design_rules -same_polarity
if {$::env(REGISTER_POLICY) eq "keep"} {
  set_register_policy keep
  set_keep_registers
} else {
  set_register_policy free
}

# Every module stays, but logic is still optimised over the borders before the cells are grouped back into the
# modules. The total is then that of the flat run, and each cell is charged to the module where it ends up.
set_keep_hierarchy -all -across

read_rtl -top evaporite {*}$sources
read_sdc -read_dir [file dirname $sdc] $sdc
set_dont_touch [get_cells u_pad_*]

synthesize -removed $out/registers.txt
report_results
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
write_netlist $out/units.v
