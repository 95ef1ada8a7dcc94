source flow/common/open.tcl

# placement parasitics and ideal clocks: good enough for the top's checks in CI
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_LIB)
