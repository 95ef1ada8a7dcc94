source flow/common/open.tcl
unset_dont_use [dict values $scan_flop_map]

detailed_placement
optimize_mirroring

# supplies of the buffers that repair and stitching added
global_connect
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt

source flow/common/supply_report.tcl

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
