source flow/common/open.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt
source flow/common/supply_report.tcl

source flow/common/save.tcl
