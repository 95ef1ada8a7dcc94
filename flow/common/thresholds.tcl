# low-threshold cells go back to the regular flavour where the setup slack of every pin of theirs allows it, in
# rounds from the most slack down; a round that leaves cells under the margin takes those back, which are the
# cells of the paths that then fail, and so are cells whose output net then breaks a capacitance or fanout limit
# that it kept before, or whose net's slew rises over a ceiling under the slew limit, since the extraction of the
# wires that the eco routes again read slews over the limit that the eco's own parasitics had kept under it
# (sizing-2). The flavours share one footprint, so nothing moves and no wire changes.
proc setup_slacks {insts} {
  set worst {}
  foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    foreach inst $insts {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {![dict exists $worst $inst] || $slack < [dict get $worst $inst]} {
          dict set worst $inst $slack
        }
      }
    }
  }
  set_mode [lindex $::env(FLOW_MODES) 0]
  return $worst
}

# pins that break a slew, capacitance or fanout limit in any scene, by the timer's own check
proc limit_pins {} {
  set pins {}
  foreach kind {max_slew max_capacitance max_fanout} {
    sta::with_output_to_variable text {report_check_types -$kind -violators}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin]} {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}

# the timer's name of a cell, which the database writes with its brackets escaped
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

# the cells whose own output or whose output net's loads break a limit, by the timer's names
proc limit_driver_insts {} {
  set insts {}
  foreach name [limit_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set insts [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return $insts
}

# the highest slew on any pin of the nets that a cell drives
proc output_net_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# a swapped cell goes back where its paths keep less than the margin, where its output net now breaks a limit
# that it kept before, or where its net's slew rose over the ceiling
proc swap_takes_back {inst margin slack_after limited_before limited slew_before slew_ceiling} {
  set name [timer_name $inst]
  if {$slack_after ne "" && $slack_after < $margin} {
    return 1
  }
  if {[dict exists $limited $name] && ![dict exists $limited_before $name]} {
    return 1
  }
  set slew [output_net_slew $inst]
  return [expr {$slew > $slew_ceiling && $slew > $slew_before}]
}

# the cells of a round, each swapped from the master of its entry, go back to that master where swap_takes_back
# says so; the entries of the cells that keep their swap are returned
proc take_back_swaps {round margin limited_before slew_ceiling} {
  set after [setup_slacks [lmap entry $round {lindex $entry 0}]]
  set limited [limit_driver_insts]
  set kept {}
  foreach entry $round {
    lassign $entry inst master slew_before
    set slack [expr {[dict exists $after $inst] ? [dict get $after $inst] : ""}]
    if {[swap_takes_back $inst $margin $slack $limited_before $limited $slew_before $slew_ceiling]} {
      $inst swapMaster $master
    } else {
      lappend kept $entry
    }
  }
  return $kept
}

proc recover_thresholds {margin floors slew_ceiling} {
  set db [ord::get_db]
  set total 0
  set limited_before [limit_driver_insts]
  foreach floor $floors {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]
          && [$db findMaster ${base}_ASAP7_75t_R] ne "NULL"} {
        lappend candidates $inst
      }
    }
    set round {}
    dict for {inst slack} [setup_slacks $candidates] {
      if {$slack >= $floor} {
        lappend round [list $inst [$inst getMaster] [output_net_slew $inst]]
      }
    }
    foreach entry $round {
      set inst [lindex $entry 0]
      $inst swapMaster [$db findMaster [regsub {_(L|SL)$} [[$inst getMaster] getName] _R]]
    }
    set kept [llength [take_back_swaps $round $margin $limited_before $slew_ceiling]]
    set taken_back [expr {[llength $round] - $kept}]
    puts "thresholds: $kept cells to the regular flavour at $floor ps of setup slack or more, $taken_back taken back"
    incr total $kept
  }
  return $total
}
