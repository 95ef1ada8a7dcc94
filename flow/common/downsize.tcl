# cells that drive no clock net go down to the next smaller drive of their own function and threshold flavour
# where the setup slack of every pin of theirs allows it, in rounds from the most slack down; a round then takes
# back each cell as the threshold recovery does (swap_takes_back). It runs on the global routes, ahead of the
# detailed route and of the eco's hold repair, which then time the smaller cells on their own wires: on the routed
# layout the wires of some 14,000 nets of smaller cells had to be laid again, and the payload interface's hold at
# FF came out 7 ps under what the eco had timed (sizing-2).
source flow/common/thresholds.tcl

# the family of a cell is its name without the drive and the flavour: BUFx12f_ASAP7_75t_R is BUF of flavour R
proc downsize_family {name} {
  if {[regexp {^([A-Z0-9a-z]+?)x([0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive - flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# for each master in use that has a smaller member of its family, the next smaller one that the flow may use
proc downsize_smaller_masters {dont_use keep} {
  set by_family {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set family [downsize_family $name]
      if {$family eq ""} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} { set barred 1 }
      }
      foreach pattern $keep {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {$barred} continue
      dict lappend by_family $family [list [expr {[$master getWidth] * [$master getHeight]}] $master]
    }
  }
  set smaller {}
  dict for {family members} $by_family {
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      set here [lindex $members $i]
      set below [lindex $members [expr {$i - 1}]]
      if {[lindex $below 0] < [lindex $here 0]} {
        dict set smaller [[lindex $here 1] getName] [lindex $below 1]
      }
    }
  }
  return $smaller
}

# the clock tree and the clock gates keep their sizes
proc downsize_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc recover_sizes {margin floors slew_ceiling dont_use keep} {
  set block [ord::get_db_block]
  set smaller [downsize_smaller_masters $dont_use $keep]
  set limited_before [limit_driver_insts]
  set resized {}
  foreach floor $floors {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || [downsize_on_clock $inst]} continue
      if {[dict exists $smaller [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
    set round {}
    dict for {inst slack} [setup_slacks $candidates] {
      if {$slack >= $floor} {
        lappend round [list $inst [$inst getMaster] [output_net_slew $inst]]
      }
    }
    set swapped {}
    foreach entry $round {
      set inst [lindex $entry 0]
      if {[$inst swapMaster [dict get $smaller [[lindex $entry 1] getName]]]} {
        lappend swapped $entry
      }
    }
    set kept [take_back_swaps $swapped $margin $limited_before $slew_ceiling]
    foreach entry $kept {
      lassign $entry inst master
      if {![dict exists $resized [$inst getName]]} {
        dict set resized [$inst getName] [list $inst $master]
      }
    }
    puts "downsize: [llength $kept] cells one drive smaller at $floor ps of setup slack or more,\
      [expr {[llength $swapped] - [llength $kept]}] taken back"
  }
  # a cell taken back in a later round keeps the change of an earlier one, and each keeps its first master
  puts "downsize: [dict size $resized] cells smaller in all"
  return $resized
}

# the cells sized down whose nets break a slew, capacitance or fanout limit once the global routes are laid again
# go back to their sizes
proc downsize_restore_limits {resized} {
  set limited [limit_driver_insts]
  set restored 0
  dict for {name entry} $resized {
    lassign $entry inst master
    if {[dict exists $limited [timer_name $inst]]} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "downsize: $restored cells back to their sizes for the limits on the new global routes"
  return $restored
}
