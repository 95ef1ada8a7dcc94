source flow/common/open.tcl

# routed views read the extracted parasitics with the built tree; views of a placed bank, for CI alone,
# take placement parasitics and ideal clocks
if {[info exists ::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_LIB)

if {[info exists ::env(VIEW_SPEF)]} {
  source flow/common/clock_report.tcl
}
