source flow/common/open.tcl
unset_dont_use [dict values $scan_flop_map]

# without the routability pass the corners of the sram pin columns overflow at global route
# buffers and sizes are left to the repair on the final placement: those of the placer's own passes
# stood on cells that were still moving, and took a third more cells for the same slack
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

estimate_parasitics -placement
report_worst_slack -max > $reports/${stage}_slack.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/${stage}_check_setup.rpt

source flow/common/save.tcl
