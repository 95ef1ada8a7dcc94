source $::env(TOP_FLOW)/settings.tcl
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $top_macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TOP_BANK_LEF)
read_def $::env(STAGE_DEF)

# a short global route of the placed cells for the congestion map; the router's own figures are in the reports
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment
global_route -allow_congestion -congestion_iterations 5

gui::show "source $::env(TOP_FLOW)/picture_views.tcl" false
