# drivers of the nets over the slew limit go up to the next larger drive of their own function and flavour, in
# rounds until none is over; repair_design on the extracted wires buffered some 4,000 cells and lost 100 ps of setup
source flow/common/downsize.tcl

# the next larger member of each family is the one whose next smaller member it is
proc upsize_larger_masters {dont_use} {
  set db [ord::get_db]
  set larger {}
  dict for {name smaller} [downsize_smaller_masters $dont_use {}] {
    dict set larger [$smaller getName] [$db findMaster $name]
  }
  return $larger
}

# the drivers of the nets whose pins the slew check lists as violated
proc upsize_slow_drivers_found {report by_name} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers {}
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [lindex $line 0]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    if {$slash < 0 || ![dict exists $by_name $inst_name]} {
      error "upsize: $pin in $report is no pin of an instance"
    }
    set iterm [[dict get $by_name $inst_name] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  return $drivers
}

# returns the nets of every resized cell, whose wires must be laid again
proc upsize_slow_drivers {dont_use report rounds} {
  set larger [upsize_larger_masters $dont_use]
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [upsize_slow_drivers_found $report $by_name]
    if {![dict size $drivers]} break
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master]} {
        puts "upsize: no larger cell than $master for $name"
        continue
      }
      $inst swapMaster [dict get $larger $master]
      puts "upsize: round $round, $name from $master to [[dict get $larger $master] getName]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

proc upsize_unroute {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "upsize: [dict size $nets] nets of resized cells routed again"
}
