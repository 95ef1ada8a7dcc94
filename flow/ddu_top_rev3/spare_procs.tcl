# spare cells by kind, each still tied: every input on its cluster's tie net
proc index_spares {} {
  set ::spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq "NULL" || ![string match spare_c${cluster}_* [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      dict lappend ::spares $kind $inst
    }
  }
  set ::used_spares {}
}

# the nearest tied spare of a kind to a point, taken out of the pool
proc take_spare {kind point} {
  if {![dict exists $::spares $kind] || ![llength [dict get $::spares $kind]]} {
    error "rev3: no spare $kind left"
  }
  lassign $point x y
  set best ""
  foreach inst [dict get $::spares $kind] {
    lassign [inst_centre $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  lappend ::used_spares $best
  return $best
}

proc changed_net {net} {
  dict set ::changed_nets [$net getName] $net
}

# a net of the change by the name of the variable that holds it, or a new net
proc rev3_net {name} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  set block [ord::get_db_block]
  set net [$block findNet rev3_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block rev3_$name]
    $net setSigType SIGNAL
  }
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    changed_net $old
    $iterm disconnect
  }
  $iterm connect $net
  changed_net $net
}

# a spare gate taken near a point and wired: its inputs leave the tie nets
proc spare_gate {name kind point connections} {
  set inst [take_spare $kind $point]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rev3: [[$inst getMaster] getName] has no pin $pin"
    }
    move_pin $iterm [rev3_net $net_name]
  }
  dict set ::gates $name $inst
  return $inst
}

# the registers that a pin reaches through logic, by their rtl names
proc reached_registers {iterm} {
  set found {}
  set seen {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set inst [$current getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} $name -> rtl_name]} {
      if {[[$current getMTerm] getName] ne "SI"} {
        dict set found $rtl_name 1
      }
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      dict set found $name 1
      continue
    }
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return [dict keys $found]
}

# the input pins on a net whose logic reaches registers of the patterns given and no others
proc loads_reaching {net patterns} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set registers [reached_registers $iterm]
    if {![llength $registers]} continue
    set inside 1
    foreach register $registers {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $register]} {
          set matched 1
        }
      }
      if {!$matched} {
        set inside 0
      }
    }
    if {$inside} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc report_rev3 {file} {
  set out [open $file w]
  puts $out "spares used: [llength $::used_spares]"
  dict for {name inst} $::gates {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts $out "  $name [$inst getName] [[$inst getMaster] getName] $pins"
  }
  puts $out "pins moved:"
  foreach line $::moved_pins {
    puts $out "  $line"
  }
  puts $out "nets with changed pins: [dict size $::changed_nets]"
  foreach name [lsort [dict keys $::changed_nets]] {
    puts $out "  $name"
  }
  close $out
}
