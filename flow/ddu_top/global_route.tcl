source $::env(TOP_FLOW)/load.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment
# the first route still lost some 5 tracks of overflow a round when the default rounds ended at 25 of 50
tee -file $reports/${stage}_route.rpt [list global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion.rpt -verbose]

# repair on the global routes' parasitics, then route the changed nets again;
# repair_design is left out here because over the banks it buffers some 20,000
# nets for sharper edges that no limit asks for, and took setup from -241 to -1695 ps;
# the constraints are read again on the new parasitics, as at the clock tree
estimate_parasitics -global_routing
source flow/common/modes.tcl
global_route -start_incremental
# hold is left to the eco on the extracted layout: here the repair took some 6,500 delay cells to lift 116
# endpoints from -0.1 ps to +9 ps, by estimates that put the tree about 95 ps later than the extraction does
# (at SS, 596 against 500 ps on the tree of top-route-3)
repair_timing -setup -setup_margin $route_setup_margin
# cells with setup to spare one drive smaller for power, before the detailed route lays their wires
source flow/common/downsize.tcl
set resized [recover_sizes $downsize_setup_margin $downsize_floors $recovery_slew_ceiling $layout_dont_use \
  $downsize_keep]
detailed_placement -max_displacement $dpl_max_displacement_um
global_connect
tee -append -file $reports/${stage}_route.rpt [list global_route -end_incremental -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion_repair.rpt -verbose]

# a smaller flip-flop has its pins elsewhere, and the new routes of some of their nets broke the slew limit
# (sizing-2): those cells go back to their sizes
estimate_parasitics -global_routing
source flow/common/modes.tcl
global_route -start_incremental
downsize_restore_limits $resized
detailed_placement -max_displacement $dpl_max_displacement_um
global_connect
tee -append -file $reports/${stage}_route.rpt [list global_route -end_incremental -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion_restore.rpt -verbose]
check_placement -verbose

estimate_parasitics -global_routing
source flow/common/modes.tcl
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
source $::env(TOP_FLOW)/clock_groups.tcl

save_stage
