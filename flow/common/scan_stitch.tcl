source flow/common/open.tcl
unset_dont_use [dict values $scan_flop_map]

set db [ord::get_db]
set scan_masters [dict values $scan_flop_map]

# scan flops by place, cut into strips of equal count from west to east
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

set report [open $reports/${stage}_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]

  # down the west half of the strip and back up the east half, so that the
  # chain starts and ends near its pins on the north edge
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  set order [concat $west $east]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the last flop drives the scan output through a buffer in place of the tie cell
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  set last [lindex [lindex $order end] 2]
  $buffer setLocation [lindex [$last getLocation] 0] [lindex [$last getLocation] 1]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain [llength $order] [[lindex [lindex $order 0] 2] getName] [$last getName]"
}
close $report

# tie cells that fed the scan outputs now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# port buffers, then slew, capacitance and fanout repair on the stitched netlist
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

estimate_parasitics -placement
report_worst_slack -max > $reports/${stage}_slack.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/${stage}_check_setup.rpt

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
