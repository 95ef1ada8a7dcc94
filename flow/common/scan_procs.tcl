proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::flop_pattern {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  string match $::scan_flop_pattern [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]
        || [string match HB* [[$inst getMaster] getName]]}
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the flops in the fan-in of a data pin, through a few gates (a synchronizer stage has its reset gate in front)
proc source_flops {iterm depth} {
  set found {}
  set frontier [list [net_driver [$iterm getNet]]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_flop $inst]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [net_driver [$input getNet]]
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  lsort -unique $found
}

# the net that starts a clock: behind buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < $::clock_root_hops} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}
