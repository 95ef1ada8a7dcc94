source flow/common/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# each plain flop becomes its scan twin under the same name; SE takes
# scan_en and SI stays open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

set report [open $reports/${stage}_scan.rpt w]
puts $report "swapped $swapped"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    # the kit's only flop with an asynchronous clear has no scan twin, so
    # reset synchronizers stay off the chains
    puts $report "kept [$inst getName] $master"
  } elseif {[dict exists $scan_flop_map $master] || [string match DFF* $master]} {
    puts $report "unswapped [$inst getName] $master"
  }
}
close $report

source flow/common/save.tcl
