source flow/common/scan_procs.tcl

# the scan flops whose SI the net reaches, through buffers and delay cells alone
proc scan_successors {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc link_length {from to} {
  lassign [inst_center $from] x0 y0
  lassign [inst_center $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# chains as stitched, from each scan input
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set next [scan_successors [$bterm getNet]]
  set members {}
  while {[llength $next] == 1} {
    set flop [lindex $next 0]
    if {$flop in $members} {
      error "scan_order: chain $chain loops at [$flop getName]"
    }
    lappend members $flop
    set next [scan_successors [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] > 1} {
    error "scan_order: chain $chain forks after [[lindex $members end] getName]"
  }
  lappend chains $members
}

# a synchronizer's first stage stays just ahead of its second stage, as stitched
set first_stages {}
foreach members $chains {
  foreach inst $members {
    set root [clock_root $inst]
    foreach source [source_flops [$inst findITerm D] 3] {
      if {[clock_root $source] ne $root} {
        lappend first_stages $inst
        break
      }
    }
  }
}

# clock arrival of each leaf at the corner where hold binds
set leaf_arrival {}
foreach members $chains {
  foreach inst $members {
    set leaf [leaf_of $inst]
    if {[dict exists $leaf_arrival $leaf]} continue
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] $scan_order_scene]
    if {$arrival eq ""} {
      error "scan_order: no clock arrival at [$inst getName]/CLK in $scan_order_scene"
    }
    dict set leaf_arrival $leaf [lindex $arrival 2]
  }
}

set dbu [$block getDbUnitsPerMicron]
set report [open $reports/${stage}_scan_order.rpt w]
set moved 0
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set count [llength $members]

  # units: a first stage with the flop after it, else one flop
  set units {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $members $index]
    if {$inst in $first_stages && $index + 1 < $count} {
      lappend units [list $inst [lindex $members [incr index]]]
    } else {
      lappend units [list $inst]
    }
  }
  set head [lindex $units 0]
  set tail [lindex $units end]

  # the units between the two ends, by leaf
  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [leaf_of [lindex $unit 0]] $unit
  }
  set centres {}
  dict for {leaf group} $groups {
    set xs {}
    set ys {}
    foreach unit $group {
      lassign [inst_center [lindex $unit 0]] x y
      lappend xs $x
      lappend ys $y
    }
    dict set centres $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # leaf by leaf from the chain's first flop: the nearest leaf next, where a leaf clocked later than the one
  # before costs scan_order_skew_weight um for each ps, since each such link needs hold delay; in a leaf the
  # nearest unit next
  set order [list $head]
  set current [lindex $head end]
  set arrival [dict get $leaf_arrival [leaf_of $current]]
  while {[dict size $groups]} {
    lassign [inst_center $current] x y
    set best ""
    set best_cost Inf
    dict for {leaf centre} $centres {
      lassign $centre cx cy
      set later [expr {max(0.0, [dict get $leaf_arrival $leaf] - $arrival)}]
      set cost [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu) + $scan_order_skew_weight * $later}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $leaf
      }
    }
    set group [dict get $groups $best]
    dict unset groups $best
    dict unset centres $best
    while {[llength $group]} {
      set nearest 0
      set distance Inf
      for {set index 0} {$index < [llength $group]} {incr index} {
        set gap [link_length $current [lindex [lindex $group $index] 0]]
        if {$gap < $distance} {
          set distance $gap
          set nearest $index
        }
      }
      set unit [lindex $group $nearest]
      set group [lreplace $group $nearest $nearest]
      lappend order $unit
      set current [lindex $unit end]
    }
    set arrival [dict get $leaf_arrival $best]
  }
  lappend order $tail
  set flops [concat {*}$order]
  if {[llength $flops] != $count} {
    error "scan_order: chain $chain has [llength $flops] flops after ordering, $count before"
  }

  # each scan input from the output of the flop before it
  set crossings_before 0
  set crossings_after 0
  set length_before 0
  set length_after 0
  for {set index 1} {$index < $count} {incr index} {
    set old_from [lindex $members [expr {$index - 1}]]
    set old_to [lindex $members $index]
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    incr crossings_before [expr {[leaf_of $old_from] ne [leaf_of $old_to]}]
    incr crossings_after [expr {[leaf_of $from] ne [leaf_of $to]}]
    set length_before [expr {$length_before + [link_length $old_from $old_to]}]
    set length_after [expr {$length_after + [link_length $from $to]}]
  }
  for {set index 1} {$index < $count} {incr index} {
    set to [lindex $flops $index]
    set source [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
    set input [$to findITerm SI]
    if {[$input getNet] eq $source} continue
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $source
    incr moved
  }
  puts $report "chain $chain flops $count first [[lindex $flops 0] getName] last [[lindex $flops end] getName]\
    leaf_crossings $crossings_before -> $crossings_after\
    link_um [format %.0f [expr {$length_before / double($dbu)}]] -> [format %.0f [expr {$length_after / double($dbu)}]]"
}

# buffers and delay cells left without loads on the old scan links
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {!([string match BUF* $master] || [string match HB* $master])} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets [$input getName]
  }
}
puts $report "scan inputs moved $moved, buffers without loads removed $removed"
close $report
puts "scan_order: [exec cat $reports/${stage}_scan_order.rpt]"
