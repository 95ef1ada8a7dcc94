read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set regions [$block getRegions]
if {![llength $regions]} {
  error "region_report: no logic regions in $::env(STAGE_IN)"
}

# taps are no members of a region, so they are counted where they stand
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst getRegion] eq "NULL"} {
    set bounds [$inst getBBox]
    lappend taps [list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}] \
      [expr {double([$bounds getDX]) * [$bounds getDY]}]]
  }
}

set lines {}
foreach region $regions {
  set name [$region getName]
  set used 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  # free area: the rows inside the region, which the taps already cut back around the macros
  set free 0.0
  foreach box [$region getBoundaries] {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach tap $taps {
      lassign $tap x y area
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used [expr {$used + $area}]
      }
    }
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
      set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free + double($width) * $height}]
      }
    }
  }
  if {$free <= 0} {
    error "region_report: region $name has no rows"
  }
  lappend lines [format "%-9s %9.1f %9.1f %6.1f%%" $name [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
    [expr {100 * $used / $free}]]
}

set out [open $::env(REGION_REPORT) w]
puts $out "region    cells_um2  free_um2  utilization"
foreach line $lines {
  puts $out $line
}
close $out
puts "region_report: [llength $lines] regions in $::env(REGION_REPORT)"
