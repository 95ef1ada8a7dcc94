source $::env(TOP_FLOW)/load.tcl
load_design

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# every plain flop becomes its scan twin; the asynchronous-clear flops of the reset synchronizers have none and
# stay as they are, off the chains
lassign $scan_swap_prefixes plain scan_prefix
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $plain* $master]} {
    continue
  }
  set twin [$db findMaster $scan_prefix[string range $master [string length $plain] end]]
  if {$twin eq "NULL"} {
    error "scan_swap: $master has no scan twin"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set scan [odb::dbInst_create $block $twin "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match $plain* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, $left left"
if {$left} {
  error "scan_swap: flops left unswapped"
}

save_stage
