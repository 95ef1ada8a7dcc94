source flow/common/open.tcl
unset_dont_use [dict values $scan_flop_map]

# the tree builder gives macros a tree of their own, clocked well ahead of
# their registers, so the sram clock pins leave the net for the build; each
# then gets its own buffer beside the nearest leaf that the same clock net
# feeds through buffers alone, from that leaf's input net
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_leaf_fanout

# leaves: tree buffers that drive register clock pins, by the clock net above them
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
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
  if {$nearest eq ""} {
    error "no leaf of [$root getName] for $sram/$macro_clock_pin"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${sram}_clock_buffer]
  set net [odb::dbNet_create $block ${sram}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts "$sram/$macro_clock_pin beside [$nearest getName] of [$root getName], [format %.1f [ord::dbu_to_microns $distance]] um from its pin"
}
detailed_placement
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
source flow/common/modes.tcl

estimate_parasitics -placement
source flow/common/clock_report.tcl
file rename -force $reports/${stage}_clock.rpt $reports/${stage}_clock_tree.rpt
source flow/common/scan_order.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin

# the platform bars the delay cells with the other weak cells, but each one
# stands for several hold buffers at the sram inputs, whose 50 ps of hold
# would else take most of the room in the columns beside the macros
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt

estimate_parasitics -placement
source flow/common/stage_report.tcl
source flow/common/supply_report.tcl

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
