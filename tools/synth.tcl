set_thread_count $env(NUM_THREADS)

foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)
if {[info exists env(SYNTH_RESETS)] && $env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# registers keep their names and polarity, so that sign-off's rtl check and
# the equivalence checker can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_STAGES)

report_results > $env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $env(SYNTH_REPORTS)/synth_estimate.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_checks.rpt
write_netlist $env(SYNTH_NETLIST)
