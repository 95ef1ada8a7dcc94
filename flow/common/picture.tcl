foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# a global route of the placed cells, for the congestion map
set_routing_layers -signal $::env(PICTURE_LAYERS)
global_route -allow_congestion

gui::show "source flow/common/picture_views.tcl" false
