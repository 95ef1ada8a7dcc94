source $::env(TOP_FLOW)/load.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# the kit has no antenna rules, so this only confirms that nothing is found
set antenna_violations [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "antenna violations: $antenna_violations"

save_stage
