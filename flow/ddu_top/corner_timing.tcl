source $::env(TOP_FLOW)/load.tcl
load_scenes

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
if {$::env(TIMING_PARASITICS) in {placement global_routing}} {
  estimate_parasitics -$::env(TIMING_PARASITICS)
} else {
  read_spef $::env(TIMING_PARASITICS)
}
source flow/common/modes.tcl

set report [open $::env(TIMING_REPORT) w]
foreach mode $::env(FLOW_MODES) {
  foreach scene $::flow_scenes($mode) {
    puts $report "scene $scene setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]\
      hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]"
  }
}
close $report
