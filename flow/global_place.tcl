# First global placement, which orders the scan chains by location

source flow/open.tcl

set_routing_layers -signal $signal_layers
global_placement -density $place_density -skip_io

save_stage 5_1_global_place
