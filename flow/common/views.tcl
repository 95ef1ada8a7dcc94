source flow/common/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_LIB)

source flow/common/clock_report.tcl
