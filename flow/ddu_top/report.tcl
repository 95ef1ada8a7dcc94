source $::env(TOP_FLOW)/load.tcl
load_design

set reports $::env(TOP_REPORTS)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# timing at ss against ideal clocks
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -min -digits 1 > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# cells
set cells 0
set slvt 0
set taps 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# utilization of each logic region: cells whose centre lies in it, taps included, over the area that has rows
set lines {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set bounds [$inst getBBox]
    if {[$master isBlock]} {
      set overlap_x [expr {min($x1, [$bounds xMax] + round($tap_halo_um * $dbu)) - max($x0, [$bounds xMin] - round($tap_halo_um * $dbu))}]
      set overlap_y [expr {min($y1, [$bounds yMax] + round($tap_halo_um * $dbu)) - max($y0, [$bounds yMin] - round($tap_halo_um * $dbu))}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set free [expr {$free - $overlap_x * $overlap_y}]
      }
      continue
    }
    set cx [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set cy [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  lappend lines [format "%-9s %6.1f%%  %8.1f of %8.1f um2" [$region getName] [expr {100 * $used / $free}] \
    [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

set out [open $reports/summary.rpt w]
puts $out "setup wns (ps): [format %.1f [worst_slack -max]]"
puts $out "setup tns (ps): [format %.1f [total_negative_slack -max]]"
puts $out "hold wns (ps), ideal clocks: [format %.1f [worst_slack -min]]"
puts $out "cells: $cells, taps: $taps, slvt: $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts $out "standard-cell area: [format %.1f $area] um2"
puts $out "utilization of the logic regions:"
foreach line $lines {
  puts $out "  $line"
}
close $out

# congestion
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

save_stage
