# slack of every mode at every corner
set summary [open $reports/${stage}_summary.rpt w]
foreach mode $::env(FLOW_MODES) {
  foreach scene $::flow_scenes($mode) {
    puts $summary "scene $scene setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]\
      setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]\
      hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]\
      hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]"
  }
}
set slow_scenes [lmap mode $::env(FLOW_MODES) { lindex $::flow_scenes($mode) 0 }]
set fast_scenes [lmap mode $::env(FLOW_MODES) { lindex $::flow_scenes($mode) end }]
report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
free_test_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
source flow/common/modes.tcl

# functional sram paths at the slow corner: the input registers to the macro
# pins, and the macro outputs to the capture flops
set sram_scene [lindex $::flow_scenes([lindex $::env(FLOW_MODES) 0]) 0]
set sram_report [open $reports/${stage}_sram.rpt w]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [get_cells [$inst getName]]
  lappend macros $macro
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  foreach {side selection} [list in [list -to $inputs] out [list -from $macro]] {
    set ends [find_timing_paths {*}$selection -path_delay max -scenes $sram_scene]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $sram_report "sram_$side [$inst getName] $sram_scene $slack"
  }
}
close $sram_report
report_checks -path_delay max -scenes $sram_scene -to [get_pins -of_objects $macros -filter "direction == input"] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_sram_in.rpt
report_checks -path_delay max -scenes $sram_scene -from $macros \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_sram_out.rpt

source flow/common/cell_report.tcl
close $summary
report_design_area > $reports/${stage}_area.rpt

source flow/common/clock_report.tcl
