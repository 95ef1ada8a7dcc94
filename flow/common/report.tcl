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

# cells by kind and threshold flavour
set cells 0
set taps 0
set macro_count 0
set area 0.0
set tap_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> kind]} {
    incr flavour($kind)
  }
}
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary "macros $macro_count"
puts $summary "cells_rvt $flavour(R)"
puts $summary "cells_lvt $flavour(L)"
puts $summary "cells_slvt $flavour(SL)"
puts $summary "slvt_share [format %.4f [expr {double($flavour(SL)) / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "tap_area_um2 [format %.1f $tap_area]"
close $summary
report_design_area > $reports/${stage}_area.rpt

# congestion after a global route of the placed cells
tee -quiet -file $reports/${stage}_global_route.rpt {global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion -verbose}
