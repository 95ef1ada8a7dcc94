source $::env(TOP_FLOW)/load.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]

# written ahead of the extraction, which drops the router's patches
save_stage
write_verilog $::env(STAGE_OUT).v
write_sdc -mode [lindex $::env(FLOW_MODES) 0] $::env(STAGE_OUT).sdc

# routing rules on the filled layout
drt::check_drc -output_file $reports/${stage}_drc.rpt

# ASAP7 has one set of extraction rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
source flow/common/modes.tcl

source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
