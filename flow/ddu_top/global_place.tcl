source $::env(TOP_FLOW)/load.tcl
load_design

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment

global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed

save_stage
