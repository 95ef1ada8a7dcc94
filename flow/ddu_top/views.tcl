foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

# the functional mode after the tree, with the port drivers left out of the constraints, since the model
# would count the clock port's driver into every arc
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name ddu_top $::env(VIEW_LIB)

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
source flow/common/clock_report.tcl
