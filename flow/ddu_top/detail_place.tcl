source $::env(TOP_FLOW)/load.tcl
load_design

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# slew, load and fanout, scan_en among them
repair_tie_fanout -separation 2
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
join_regions
detailed_placement -max_displacement $dpl_max_displacement_um

# setup against ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
join_regions
detailed_placement -max_displacement $dpl_max_displacement_um
optimize_mirroring
check_placement -verbose

save_stage
