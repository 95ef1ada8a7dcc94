source flow/common/open.tcl

detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# the kit has no antenna rules, so this only confirms that nothing is found
set antenna_violations [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "antenna violations: $antenna_violations"

source flow/common/save.tcl
