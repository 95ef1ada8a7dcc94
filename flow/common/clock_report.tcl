# clock arrival at the register clock pins of the main mode, at each corner;
# each pin counts midway between its early and late arrival, as sign-off
# counts it, and clock gates and macros are no sinks of the tree
set clock_report [open $reports/${stage}_clock.rpt w]
set main_mode [lindex [expr {[info exists ::env(FLOW_MODES)] ? $::env(FLOW_MODES) : "func"}] 0]
set port_names {}
foreach {side ports} [list endpoint [list -from [all_inputs -no_clocks]] startpoint [list -to [all_outputs]]] {
  foreach end [find_timing_paths {*}$ports -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
    set pin [get_full_name [get_property $end $side]]
    dict set port_names [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
}

set sinks {}
set srams {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $pin
  } elseif {![string match ICG* [$master getName]]} {
    lappend sinks $pin
  }
}

proc clock_arrival {pin scene} {
  with_output_to_variable arrival {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    return {}
  }
  list $early $late [expr {($early + $late) / 2}]
}

if {[info exists ::flow_scenes($main_mode)]} {
  set clock_scenes $::flow_scenes($main_mode)
} else {
  set clock_scenes [lmap scene [get_scenes] { get_name $scene }]
}
foreach scene_name $clock_scenes {
  set times {}
  set port_times {}
  set latest -1e9
  set unclocked 0
  foreach pin $sinks {
    set arrival [clock_arrival $pin $scene_name]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    lassign $arrival early late middle
    lappend times $middle
    set latest [expr {max($latest, $late)}]
    set cell [string range [get_full_name $pin] 0 [expr {[string last / [get_full_name $pin]] - 1}]]
    if {[dict exists $port_names $cell]} {
      lappend port_times $middle
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $clock_report "scene $scene_name registers [llength $times] unclocked $unclocked mean_ps [format %.1f $mean]\
    min_ps [format %.1f $low] max_ps [format %.1f $high] skew_ps [format %.1f [expr {$high - $low}]] latest_ps [format %.1f $latest]"
  if {[llength $port_times]} {
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    set port_low [tcl::mathfunc::min {*}$port_times]
    set port_high [tcl::mathfunc::max {*}$port_times]
    puts $clock_report "ports $scene_name registers [llength $port_times] mean_ps [format %.1f $port_mean]\
      min_ps [format %.1f $port_low] max_ps [format %.1f $port_high]\
      offset_ps [format %.1f [expr {max($port_high - $mean, $mean - $port_low)}]]"
  }
  foreach pin $srams {
    set arrival [clock_arrival $pin $scene_name]
    set middle [expr {$arrival eq "" ? "none" : [format %.1f [lindex $arrival 2]]}]
    puts $clock_report "sram $scene_name [get_full_name $pin] $middle"
  }
}
close $clock_report
