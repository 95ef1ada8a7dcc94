if {$::env(SPARES_LEVEL) eq "ddu_top"} {
  source $::env(TOP_FLOW)/load.tcl
  load_scenes
  set reports $::env(TOP_REPORTS)
} else {
  source flow/common/open.tcl
}

set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUT)]
source $::env(SPARES_CENTRES)
set prefix $spare_prefix

# the start layout's cells, their places and states
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend terms $iterm
    }
  }
  return $terms
}

# every cluster stands at its centre; the legalizer then finds it free sites
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach centre $spare_centres {
  lassign $centre cluster x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set tie_nets {}
  foreach {level pin} {hi H lo L} {
    set net [odb::dbNet_create $block ${prefix}c${cluster}_$level]
    $net setSigType SIGNAL
    set master [$db findMaster [dict get $spare_ties $level]]
    set tie [odb::dbInst_create $block $master ${prefix}c${cluster}_tie$level]
    [$tie findITerm $pin] connect $net
    dict set tie_nets $level $net
    lappend spares [list $tie $x $y]
  }
  foreach entry $spare_kinds {
    lassign $entry kind master_name count tie_level
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}c${cluster}_${kind}_$index]
      foreach iterm [input_terms $inst] {
        $iterm connect [dict get $tie_nets $tie_level]
      }
      lappend spares [list $inst $x $y]
    }
  }
}

# a cluster inside a fenced region joins it, since the legalizer keeps every other cell out
set joined 0
foreach entry $spares {
  lassign $entry inst x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach box $regions {
    lassign $box region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $region addInst $inst
      incr joined
      break
    }
  }
}
puts "spares: [llength $spares] cells in [llength $spare_centres] clusters, $joined in fenced regions"
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(SPARES_MAX_DISPLACEMENT_UM)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt

# start cells that moved, changed kind or went, and how far each spare landed from its centre
set out [open $reports/${stage}_spares.rpt w]
set changed 0
dict for {name record} $start_cells {
  lassign $record location status master
  if {[regexp {^(FILLER|DECAP)} $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    puts $out "start cell changed: $name"
    incr changed
  }
}
set farthest 0.0
foreach entry $spares {
  lassign $entry inst x y
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  set distance [expr {hypot($dx, $dy) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  puts $out "spare [$inst getName] [[$inst getMaster] getName] [format %.3f $distance]"
}
puts $out "start cells changed $changed"
puts $out "farthest spare from its centre [format %.3f $farthest] um"
close $out
puts "spares: start cells changed $changed, farthest spare [format %.3f $farthest] um from its centre"
if {$changed} {
  error "spares: $changed start cells moved, changed or went"
}

# only the new tie nets are routed
tee -file $reports/${stage}_route.rpt {global_route -end_incremental -verbose}

if {$::env(SPARES_LEVEL) eq "ddu_top"} {
  save_stage
} else {
  source flow/common/save.tcl
}
