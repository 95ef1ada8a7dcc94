source $::env(TOP_FLOW)/load.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt
source flow/common/supply_report.tcl

save_stage
