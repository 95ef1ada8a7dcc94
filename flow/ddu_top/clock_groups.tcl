# clock arrival by group of sinks at each corner of the main mode: the port
# registers, the band registers over each bank, the other logic regions, the
# banks' and srams' clock pins, and the registers behind a clock gate; it follows
# clock_report.tcl and takes from it the registers on port paths and the arrival
# of each pin, midway between its early and late arrival
if {![info exists port_names] || [info procs clock_arrival] eq ""} {
  error "clock_groups.tcl: clock_report.tcl has not run in this session"
}
set group_report [open $reports/${stage}_clock_groups.rpt w]
set main_mode [lindex $::env(FLOW_MODES) 0]

# a register is gated when a clock gate stands on the way up from its clock pin
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# regions by their floorplan boxes, since the regions themselves are dropped at the clock tree
source $::env(TOP_GEOMETRY)
proc region_of {inst} {
  lassign [$inst getLocation] x y
  foreach entry $::fp_regions {
    lassign $entry name box
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return none
}

set members {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set cell_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set inst [$block findInst $cell_name]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  if {[$master isBlock]} {
    set kind [expr {[string match u_bank* $cell_name] ? "bank_pins" : "sram_pins"}]
    dict lappend members $kind $pin
    continue
  }
  dict lappend members region_[region_of $inst] $pin
  if {[dict exists $port_names $cell_name]} {
    dict lappend members port_registers $pin
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm ne "NULL" && [behind_gate $clock_iterm]} {
    dict lappend members gated_registers $pin
  }
}

foreach scene_name $::flow_scenes($main_mode) {
  foreach group [lsort [dict keys $members]] {
    set times {}
    foreach pin [dict get $members $group] {
      set time [lindex [clock_arrival $pin $scene_name] 2]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts $group_report "group $scene_name $group sinks [llength [dict get $members $group]] clocked 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $group_report "group $scene_name $group sinks [llength [dict get $members $group]] clocked [llength $times]\
      mean_ps [format %.1f $mean] min_ps [format %.1f $low] max_ps [format %.1f $high] skew_ps [format %.1f [expr {$high - $low}]]"
  }
}
close $group_report
