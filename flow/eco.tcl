# The ECO's routed DEF as a database of the layout tools, with its netlist

source flow/common.tcl
read_design_inputs
read_def $::env(ECO_DEF)
set folder $::env(ECO_OUT)
write_db $folder/eco.odb

# netlist without filler, decap, pad fillers, corners and bond pads, as the route stage writes it
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_Filler* $master] || [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] \
    || $master in {sg13g2_Corner bondpad_70x70}} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $folder/eco.v
