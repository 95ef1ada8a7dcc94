source $::env(TOP_FLOW)/load.tcl
load_scenes

# a whole global route of the final placement, with the top's settings, for a like comparison of two layouts;
# the detailed wires are taken off in this session only, since the router skips a net that has them
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment
tee -file $::env(ROUTE_REPORT) [list global_route -congestion_iterations $grt_congestion_iterations -verbose]
