source $::env(FLOW_SETTINGS)

# one set of libraries, or one for each corner of a multi-mode session
if {[info exists ::env(FLOW_CORNERS)]} {
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty $lib
    }
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
  read_db $::env(STAGE_IN)
  set routing_layers_pending 0
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
  set routing_layers_pending 1
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[info exists ::env(FLOW_MODES)]} {
  source flow/common/modes.tcl
} else {
  read_sdc $::env(FLOW_SDC)
}
source $::env(FLOW_RC)
# estimates by the extraction rules, layer by layer, since the platform's one value for signal wires prices
# the long nets on the upper layers at twice their resistance, and placement buffered them for it
set_extraction_rules_file $::env(FLOW_RCX)
set_dont_use $::env(FLOW_DONT_USE)
if {!$routing_layers_pending} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
