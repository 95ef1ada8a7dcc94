source $::env(TOP_FLOW)/load.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the tree builder clocks macros on a tree of their own, well ahead of their
# registers, so the sram clock pins leave the net for the build and each gets
# a buffer of its own beside the nearest leaf of that net afterwards; the banks
# stay on the net, and the builder allows for their insertion delay
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $top_macros} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# the gates of the rtl are all of the smallest size, and a weak gate ahead of a
# deep gated branch leaves its registers far behind the rest of the tree
unset_dont_use $clock_gate_cells
set_wire_rc -clock -layer $clock_wire_layer
# the logic regions guide placement only, and are dropped here: the builder
# legalizes its buffers outside every region that they are no member of, so
# the branch points of the column and of the band's regions went to the regions'
# edges, up to 80 um from their registers, and the column was clocked up to
# 120 ps after the band
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the sink slew is held below the typical corner's limit of 60 ps, which the slow corner's tree exceeds by a third
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_leaf_fanout \
  -clone_clock_gates -max_sink_slew $clock_sink_slew

# the builder leaves some leaf buffers up to 75 um from their sinks, those of cloned clock gates above all, and
# strings a few leaves along the column's narrow strips; their far sinks then see clock edges of twice the typical
# corner's 60 ps. A leaf longer than clock_leaf_diameter_um is cut into pieces no longer than that, each piece with a
# copy of the leaf buffer on the same input net, and a leaf buffer far from its sinks is moved to their centre
set split_limit [ord::microns_to_dbu $clock_leaf_diameter_um]
set split_leaves 0
set split_buffers 0
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {[[$leaf getMaster] getName] ni $clock_buffers} continue
  set sinks {}
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![string match {*DF*} [$master getName]]} {
      set registers 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$registers || [llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$height > $width ? 2 : 1}]
  set extent [expr {max($width, $height)}]
  if {$extent <= $split_limit} {
    # a leaf left far from its sinks, as the builder leaves those of cloned clock gates, goes to their centre
    set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    lassign [$driver getAvgXY] found dx dy
    if {abs($dx - $cx) + abs($dy - $cy) > $split_limit / 2} {
      $leaf setLocation $cx $cy
      incr moved_leaves
    }
    continue
  }
  set pieces [expr {int(ceil(double($extent) / $split_limit))}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $pieces))}]
  set input [[$leaf findITerm A] getNet]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set group [lrange $sinks [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    if {$group eq ""} continue
    set cx [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set cy [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    if {$piece == 0} {
      $leaf setLocation $cx $cy
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_piece$piece]
    set piece_net [odb::dbNet_create $block [$net getName]_piece$piece]
    $piece_net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $piece_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $piece_net
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_leaves
}
puts "cts: $split_leaves leaves longer than $clock_leaf_diameter_um um cut, with $split_buffers more buffers; $moved_leaves leaves moved to their sinks"

# leaves: tree buffers on register clock pins, by the net at the top of their buffer chain
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  set leaf [$driver getInst]
  set net [[$leaf findITerm A] getNet]
  while {[set above [$net getFirstOutput]] ne "NULL" && [[[$above getInst] getMaster] getName] in $clock_buffers} {
    set net [[[$above getInst] findITerm A] getNet]
  }
  dict set leaves [$leaf getName] [list $leaf $net]
}

foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance Inf
  dict for {name item} $leaves {
    lassign $item leaf net
    if {$net ne $root} continue
    set box [$leaf getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $leaf
    }
  }
  set sram [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  if {$nearest eq ""} {
    error "cts: no leaf of [$root getName] for $sram/$pin"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${sram}_${pin}_buffer]
  set net [odb::dbNet_create $block ${sram}_${pin}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts "$sram/$pin beside [$nearest getName], [format %.1f [ord::dbu_to_microns $distance]] um from its pin"
}
# the builder stacks the buffers of a branch point side by side, whose current then drops the rails there
set_placement_padding -masters $clock_buffers -left $clock_buffer_padding -right $clock_buffer_padding
detailed_placement -max_displacement $dpl_max_displacement_um
set_placement_padding -masters $clock_buffers -left 0 -right 0
global_connect

# port budgets follow the tree from here on; the constraints pick the register
# nearest the mean clock arrival as the ports' reference, so they are read
# after each new set of parasitics: read before the wires, the choice fell on a
# register 114 ps after the mean, and repair worked on input paths that met
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/common/modes.tcl
source flow/common/clock_report.tcl
file rename -force $reports/${stage}_clock.rpt $reports/${stage}_clock_tree.rpt
source flow/common/scan_order.tcl
estimate_parasitics -placement

# a buffer at every port, put in behind the tree so that the tree is built on the placement as it stood; the test
# controls are held by case analysis, which port buffering skips, and test_mode runs from its pin on the south
# edge to the four banks and the reset synchronizers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
free_test_controls
foreach port $test_controls {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
source flow/common/modes.tcl
repair_timing -setup -setup_margin $cts_setup_margin

# the platform bars the delay cells with the other weak cells, but each one
# stands for several hold buffers on the scan paths between gated and free branches
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $dpl_max_displacement_um
global_connect
check_placement -verbose

estimate_parasitics -placement
source flow/common/modes.tcl
source flow/common/stage_report.tcl
source $::env(TOP_FLOW)/clock_groups.tcl

save_stage
