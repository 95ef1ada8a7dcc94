source $::env(TOP_FLOW)/load.tcl
load_design

set block [ord::get_db_block]

source flow/common/scan_procs.tcl

# scan flops and the first stages of synchronizers
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set follower [dict create]
set first_stages {}
set sources [dict create]
foreach inst $flops {
  set root [clock_root $inst]
  dict set sources $inst [source_flops [$inst findITerm D] 3]
  foreach source [dict get $sources $inst] {
    if {[clock_root $source] ne $root} {
      lappend first_stages $inst
      break
    }
  }
}
foreach inst $flops {
  foreach source [dict get $sources $inst] {
    if {$source ne $inst && $source in $first_stages} {
      dict lappend follower $source $inst
    }
  }
}
set paired {}
foreach first $first_stages {
  if {[dict exists $follower $first] && [llength [dict get $follower $first]] == 1} {
    dict set paired $first [lindex [dict get $follower $first] 0]
  }
}
puts "scan_stitch: [llength $flops] scan flops, [llength $first_stages] synchronizer first stages,\
  [dict size $paired] kept next to their second stage"

# order by location: columns of the die west to east, up and down in turn
set lane [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set seconds [dict values $paired]
set keyed {}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $lane}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $key $x $inst]
}
set ordered {}
set visited [dict create]
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  set inst [lindex $entry 3]
  while {$inst ne "" && ![dict exists $visited $inst]} {
    dict set visited $inst 1
    lappend ordered $inst
    set inst [expr {[dict exists $paired $inst] ? [dict get $paired $inst] : ""}]
  }
}
foreach inst $flops {
  if {![dict exists $visited $inst]} {
    lappend ordered $inst
  }
}

# equal chains; a boundary never falls after a first stage
set count [llength $ordered]
set bounds {0}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set cut [expr {($count * $chain) / $scan_chains}]
  while {[lindex $ordered [expr {$cut - 1}]] in $first_stages} {
    incr cut
  }
  lappend bounds $cut
}
lappend bounds $count

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $ordered [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
  lappend lengths [llength $members]

  # scan_in to the first flop, each flop to the next
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the last flop drives scan_out in place of the constant of the netlist
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set constant [$bterm getNet]
  $bterm disconnect
  # the constant and its port buffer go once nothing else reads them
  set net $constant
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? "NULL" : $it} }] NULL]
    set driver [net_driver $net]
    if {[llength $loads] || $driver eq "NULL" || !([is_repeater $driver] || [string match TIE* [[$driver getMaster] getName]])} {
      break
    }
    set input [lindex [lsearch -all -inline -not [lmap it [$driver getITerms] { expr {[$it isInputSignal] ? $it : "NULL"} }] NULL] 0]
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  $bterm connect $previous
  puts "scan_stitch: chain $chain, [llength $members] flops, from [[lindex $members 0] getName]\
    to [[lindex $members end] getName]"
}

set unscanned {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![is_scan_flop $inst]} {
    lappend unscanned "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan_stitch: [llength $unscanned] flops off the chains:"
foreach line $unscanned {
  puts "  $line"
}

if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
  error "scan_stitch: [tcl::mathop::+ {*}$lengths] flops on the chains of [llength $flops]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest < (1.0 - $scan_balance) * $longest} {
  error "scan_stitch: chains of $lengths flops are not within [expr {$scan_balance * 100}]% of the longest"
}

save_stage
