source flow/common/open.tcl
source flow/common/eco_reroute.tcl
unset_dont_use $hold_cells

# hold on the extracted wires of the routed layout, for the ends that the repair behind the tree left short;
# the constraints are read after the parasitics, since the ports' reference register follows the clock arrival
extract_parasitics -ext_model_file $::env(FLOW_RCX)
source flow/common/modes.tcl
source flow/common/stage_report.tcl
file rename -force $reports/${stage}_summary.rpt $reports/${stage}_before.rpt

set places [eco_record_places]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
eco_unroute_moved $places
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt

source flow/common/save.tcl
