# Global placement

source flow/common.tcl
read_stage floorplan
source $::env(GEOMETRY)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_stage place
