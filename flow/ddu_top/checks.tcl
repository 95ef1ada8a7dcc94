source $::env(TOP_FLOW)/load.tcl
load_design

set block [ord::get_db_block]
set faults {}

# constraints that match nothing, from the stage's own reading of the sdc
set log [open $::env(STAGE_LOG)]
foreach line [split [read $log] "\n"] {
  if {[string match {*WARNING STA-*} $line] && [regexp {not found|matches no|no objects} $line]} {
    lappend faults "sdc: $line"
  }
}
close $log

# every endpoint constrained and every register clocked; an endpoint that only a set_max_delay bounds (the idle
# scan ports) counts as constrained, as it does at sign-off
set report $::env(STAGE_CHECKS).check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set section ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "generated-by*" $line]} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $section]} {
    set bounded 0
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    foreach end [find_timing_paths -to $object -path_delay max] {
      if {[$end required] < 1e-6} {
        set bounded 1
      }
    }
    if {$bounded} {
      continue
    }
  }
  lappend faults "constraints: $section $name"
}
close $file

# macros inside the die, on the grid, placed and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "checks: [llength $faults] faults"
}
puts "checks: clean"
