source $::env(TOP_FLOW)/load.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
unset_dont_use $hold_cells

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment
# the first route still lost some 5 tracks of overflow a round when the default rounds ended at 25 of 50
tee -file $reports/${stage}_route.rpt [list global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion.rpt -verbose]

# repair on the global routes' parasitics, then route the changed nets again;
# repair_design is left out here because over the banks it buffers some 20,000
# nets for sharper edges that no limit asks for, and took setup from -241 to -1695 ps
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
join_regions
detailed_placement -max_displacement $dpl_max_displacement_um
global_connect
tee -append -file $reports/${stage}_route.rpt [list global_route -end_incremental -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion_repair.rpt -verbose]
check_placement -verbose

estimate_parasitics -global_routing
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl

save_stage
