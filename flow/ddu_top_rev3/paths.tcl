source $::env(TOP_FLOW)/load.tcl
load_scenes
read_spef $::env(TIMING_PARASITICS)
source flow/common/modes.tcl

# the registers whose inputs revision 3 changed, and the worst path into each group at every scene of one corner,
# against release 1.1's eco margins
set groups {
  bist {u_control.u_regs.bist_*}
  pointer {u_allocator.pointer_q*}
  consumed {u_allocator.consumed_q*}
  read_data {u_control.u_bridge_clk.ack_rdata[0]* u_control.u_bridge_clk.ack_rdata[1]*}
}
# and every path through a net whose pins the change moved, scan paths included
set through {}
set changed [open $::env(REV3_CHANGED)]
while {[gets $changed line] >= 0} {
  lassign $line kind name
  if {$kind eq "net" && ![string match spare_c* $name]} {
    lappend through [get_nets $name]
  }
}
close $changed

# the worst setup and hold path of a scene, each against its eco margin, appended to a report line with the
# path's start or end point
proc append_worst {line_name what scene selection point} {
  upvar $line_name line
  foreach {kind delay margin} [list setup max $::eco_setup_margin hold min $::eco_hold_margin] {
    set path [find_timing_paths {*}$selection -path_delay $delay -scene $scene -group_path_count 1]
    if {![llength $path]} {
      error "paths: no $kind path $what in $scene"
    }
    set slack [get_property [lindex $path 0] slack]
    append line " ${kind}_ps [format %.1f $slack]\
      ${kind}_[dict get {startpoint from endpoint to} $point] [get_full_name [get_property [lindex $path 0] $point]]"
    if {$slack < $margin} {
      append line " SHORT"
      incr ::short
    }
  }
}

set short 0
set report [open $::env(TIMING_REPORT) w]
foreach mode $::env(FLOW_MODES) {
  foreach scene $::flow_scenes($mode) {
    dict for {group patterns} $groups {
      set pins [get_pins -of_objects [get_cells $patterns] -filter "name == D"]
      if {![llength $pins]} {
        error "paths: no register of $group"
      }
      set line "scene $scene $group registers [llength $pins]"
      append_worst line "to $group" $scene [list -to $pins] startpoint
      puts $report $line
    }
    set line "scene $scene through_changed_nets nets [llength $through]"
    append_worst line "through the changed nets" $scene [list -through $through] endpoint
    puts $report $line
  }
}
puts $report "short $short"
close $report
if {$short} {
  error "paths: $short paths short of the eco margins of $eco_setup_margin ps setup and $eco_hold_margin ps hold"
}
