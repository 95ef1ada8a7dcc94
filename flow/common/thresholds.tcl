# low-threshold cells go back to the regular flavour where the setup slack of every pin of theirs allows it, in
# rounds from the most slack down; a round that leaves cells under the margin takes those back, which are the
# cells of the paths that then fail. The flavours share one footprint, so nothing moves and no wire changes.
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

proc recover_thresholds {margin floors} {
  set db [ord::get_db]
  set total 0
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
        lappend round [list $inst [$inst getMaster]]
        $inst swapMaster [$db findMaster [regsub {_(L|SL)$} [[$inst getMaster] getName] _R]]
      }
    }
    set taken_back 0
    set after [setup_slacks [lmap entry $round {lindex $entry 0}]]
    foreach entry $round {
      lassign $entry inst master
      if {[dict exists $after $inst] && [dict get $after $inst] < $margin} {
        $inst swapMaster $master
        incr taken_back
      }
    }
    set kept [expr {[llength $round] - $taken_back}]
    puts "thresholds: $kept cells to the regular flavour at $floor ps of setup slack or more, $taken_back taken back"
    incr total $kept
  }
  return $total
}
