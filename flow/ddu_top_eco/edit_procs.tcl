# registers by their rtl names, which synthesis kept ahead of a cell-type suffix
proc index_registers {} {
  set ::registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} $name -> rtl_name]} {
      dict lappend ::registers $rtl_name $inst
    }
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  set insts [dict get $::registers $name]
  if {[llength $insts] != 1} {
    error "eco: [llength $insts] registers named $name"
  }
  return [lindex $insts 0]
}

# the kit's scan flops have only an inverted output
proc register_output {name} {
  set inst [register $name]
  if {[$inst findITerm Q] ne "NULL" || [$inst findITerm QN] eq "NULL"} {
    error "eco: $name ([[$inst getMaster] getName]) has no inverted output alone"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

# the synchronized reset is the last assertion flop's output or test_mode: a NAND of its inverted output and
# the inverted test_mode
proc reset_net {name} {
  set found {}
  foreach iterm [[register_output $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match NAND2* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq [$iterm getNet]} continue
      set driver [[$other getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
      if {[port_behind_buffers [[[$driver getInst] findITerm A] getNet]] eq "test_mode"} {
        lappend found [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] reset gates behind $name"
  }
  return [lindex $found 0]
}

# the input port that drives a net through buffers alone, or nothing
proc port_behind_buffers {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the value of a net for values of some source nets, through the kit's simple gates alone; "" where the net
# depends on anything else
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(AND|NAND|OR|NOR|INV|BUF|HB)[0-9]*x} $master -> kind]} {
    return ""
  }
  set inputs {}
  foreach pin {A B C D E} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} break
    set value [net_value [$iterm getNet] $values]
    if {$value eq ""} {
      return ""
    }
    lappend inputs $value
  }
  switch $kind {
    AND {return [expr {[lsearch $inputs 0] < 0}]}
    NAND {return [expr {[lsearch $inputs 0] >= 0}]}
    OR {return [expr {[lsearch $inputs 1] >= 0}]}
    NOR {return [expr {[lsearch $inputs 1] < 0}]}
    INV {return [expr {![lindex $inputs 0]}]}
    default {return [lindex $inputs 0]}
  }
}

# a net of release 1.1 that already computes a function of some registers' inverted outputs: searched in their
# fanout a few gates deep, and proved by its truth table over every value of the registers; expected is a
# Tcl expression over the variables r0, r1 ... that stand for the registers' values
proc existing_function {registers expected point} {
  set sources {}
  foreach name $registers {
    lappend sources [register_output $name]
  }
  set found {}
  set seen {}
  set frontier $sources
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set candidate [$output getNet]
          if {[dict exists $seen [$candidate getName]]} continue
          dict set seen [$candidate getName] 1
          lappend next $candidate
          if {[function_matches $candidate $sources $expected]} {
            lappend found $candidate
          }
        }
      }
    }
    set frontier $next
  }
  if {![llength $found]} {
    error "eco: no net computes $expected of $registers"
  }
  set best ""
  foreach net $found {
    set copy [nearest_copy $net $point]
    if {$best eq "" || [net_distance $copy $point] < [net_distance $best $point]} {
      set best $copy
    }
  }
  return $best
}

proc function_matches {net sources expected} {
  set count [llength $sources]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      set r$bit [expr {($row >> $bit) & 1}]
      dict set values [[lindex $sources $bit] getName] [expr {!(($row >> $bit) & 1)}]
    }
    set value [net_value $net $values]
    if {$value eq "" || $value != [expr $expected]} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_centre {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [inst_centre [register $name]] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc net_distance {net point} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the net itself or a copy of it behind buffers, whichever has a pin nearest to the point
proc nearest_copy {net point} {
  set best $net
  set best_distance [net_distance $net $point]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set copy [[$inst findITerm Y] getNet]
      if {$copy eq "NULL"} continue
      lappend pending $copy
      set distance [net_distance $copy $point]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# a new cell, its pins on source nets (by the name of the variable or array element that holds them) or on new
# nets by name
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  set net [$block findNet eco_net_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_$name]
  }
  return $net
}

proc eco_cell {name master connections} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco_$name]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    set net [eco_net $net_name]
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# a new cell ahead of a register's D pin, with OLD_D standing for the net that the pin leaves
proc splice_d {register_name name master connections} {
  set d [[register $register_name] findITerm D]
  set old [$d getNet]
  set new [eco_net ${name}_d]
  $d disconnect
  $d connect $new
  set ::old_d $old
  set inst [eco_cell $name $master [concat [string map {OLD_D old_d} $connections] Y ${name}_d]]
  unset ::old_d
  dict set ::changed_nets [$old getName] $old
  return $inst
}

proc report_edit {file} {
  set out [open $file w]
  puts $out "cells added: [llength $::eco_cells]"
  foreach inst $::eco_cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts $out "  [$inst getName] [[$inst getMaster] getName] $pins"
  }
  puts $out "nets with changed pins: [dict size $::changed_nets]"
  foreach name [lsort [dict keys $::changed_nets]] {
    puts $out "  $name"
  }
  close $out
}

# each cell's place, placement state and kind, by name, but for the cells of a skip list
proc cell_records {{skip {}}} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip [$inst getName]]} continue
    dict set records [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  return $records
}

# each new cell first stands at the mean of the cells that it joins, then the legalizer finds it free sites
# with every start cell locked
proc place_new_cells {start_cells} {
  set ::eco_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match {FILL*} [[$inst getMaster] getName]]} {
      lappend ::eco_cells $inst
    }
  }
  set placed {}
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_cells {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {![dict exists $start_cells [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
          lassign [inst_centre $neighbour] cell_x cell_y
          incr x $cell_x
          incr y $cell_y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  if {[dict size $placed] != [llength $::eco_cells]} {
    error "eco: [expr {[llength $::eco_cells] - [dict size $placed]}] new cells have no placed neighbour"
  }

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_max_displacement_um
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# start cells that moved, changed kind or were removed; fill is placed again after routing and not counted
proc report_start_cells {start_cells file} {
  set block [ord::get_db_block]
  set moved 0
  set resized 0
  set removed 0
  set out [open $file w]
  dict for {name record} $start_cells {
    lassign $record location status master
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $out "removed $name $master"
      incr removed
    } elseif {[$inst getLocation] ne $location} {
      puts $out "moved $name $master from $location to [$inst getLocation]"
      incr moved
    } elseif {[[$inst getMaster] getName] ne $master} {
      puts $out "resized $name $master to [[$inst getMaster] getName]"
      incr resized
    }
  }
  puts $out "start cells moved $moved, resized $resized, removed $removed"
  close $out
  puts "eco: start cells moved $moved, resized $resized, removed $removed"
}

# every start cell and every net whose pins did not change is held from repair
proc hold_start_design {start_cells} {
  set ::held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $::changed_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held $net
    }
  }
}

proc release_start_design {} {
  foreach object $::held {
    $object setDoNotTouch 0
  }
}

proc unroute_changed_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $::changed_nets {
    if {[$block findNet $name] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "eco: $count nets routed again"
}

# the new cells and the nets whose pins changed, which later stages alone may repair
proc write_changed {file} {
  set out [open $file w]
  foreach inst $::eco_cells {
    puts $out "cell [$inst getName]"
  }
  foreach name [lsort [dict keys $::changed_nets]] {
    puts $out "net $name"
  }
  close $out
}

proc read_changed {file} {
  set ::eco_cells {}
  set ::changed_nets {}
  set block [ord::get_db_block]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line kind name
    if {$kind eq "cell"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      lappend ::eco_cells $inst
    } else {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set ::changed_nets $name $net
      }
    }
  }
  close $in
}
