# every mode's constraints, each timed at every corner
foreach mode $::env(FLOW_MODES) {
  set_mode $mode
  if {![info exists ::flow_scenes($mode)]} {
    foreach corner $::env(FLOW_CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(FLOW_LIBS_$corner)
    }
    set ::flow_scenes($mode) [lmap corner $::env(FLOW_CORNERS) { string cat ${mode}_$corner }]
  }
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(FLOW_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set_mode [lindex $::env(FLOW_MODES) 0]

# the test controls are held constant in every mode, which leaves their nets
# without slew in the timer, while sign-off still holds them to the limits:
# repair and the electrical report take them free, and the modes are read
# again afterwards
proc free_test_controls {} {
  foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    unset_case_analysis [get_ports $::test_controls]
  }
  set_mode [lindex $::env(FLOW_MODES) 0]
}
