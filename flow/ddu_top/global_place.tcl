source $::env(TOP_FLOW)/load.tcl
load_design

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment

# buffers and sizes are left to the repair on the final placement: those of the placer's own passes stood on
# cells that were still moving, and took a third more cells for less slack
global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed -keep_resize_below_overflow 0

save_stage
