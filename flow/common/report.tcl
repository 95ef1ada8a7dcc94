source flow/common/open.tcl

# timing at the slow corner, placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/${stage}_check_setup.rpt

# functional sram paths, into the macro pins and out to the capture flops
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
report_checks -path_delay max -to $sram_inputs -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_sram_in.rpt
report_checks -path_delay max -from $macros -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_sram_out.rpt

set summary [open $reports/${stage}_summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
foreach {name from to} [list sram_in {} $sram_inputs sram_out $macros {}] {
  set ends [find_timing_paths -path_delay max {*}[expr {$from ne "" ? [list -from $from] : [list -to $to]}]]
  puts $summary "${name}_slack_ps [format %.1f [get_property [lindex $ends 0] slack]]"
}

source flow/common/cell_report.tcl
close $summary
report_design_area > $reports/${stage}_area.rpt

# congestion after a global route of the placed cells
tee -quiet -file $reports/${stage}_global_route.rpt {global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion -verbose}
