source flow/common/open.tcl
unset_dont_use [dict values $scan_flop_map]
unset_dont_use $hold_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
tee -file $reports/${stage}_route.rpt [list global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose]

# repair on the global routes' parasitics, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
free_test_controls
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
source flow/common/modes.tcl
# hold is repaired once, behind the tree
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_connect
tee -append -file $reports/${stage}_route.rpt [list global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt -verbose]
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt

# the kit has no antenna rules, so this only confirms that nothing is found
set antenna_violations [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "antenna violations: $antenna_violations"

estimate_parasitics -global_routing
source flow/common/stage_report.tcl
source flow/common/supply_report.tcl

source flow/common/save.tcl
