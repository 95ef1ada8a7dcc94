source $::env(TOP_FLOW)/load.tcl
source flow/ddu_top_eco/edit_procs.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
unset_dont_use $hold_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the routed layout extracted and read back as the final stage reads it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT)_extracted.spef
read_spef $::env(STAGE_OUT)_extracted.spef
source flow/common/modes.tcl
source flow/common/stage_report.tcl
file rename -force $reports/${stage}_summary.rpt $reports/${stage}_before.rpt

# the changed paths run through the new cells; only where one of them is short of release 1.1's eco margins is
# anything repaired, because a repair call takes the wires off nets that it tries and then leaves
read_changed $::env(ECO_CHANGED)
set through [get_pins -of_objects [get_cells [lmap inst $::eco_cells {$inst getName}]]]
set short 0
set out [open $reports/${stage}_changed_paths.rpt w]
foreach scene [get_scenes] {
  set scene [get_name $scene]
  foreach {kind delay margin} [list setup max $eco_setup_margin hold min $eco_hold_margin] {
    set path [find_timing_paths -through $through -path_delay $delay -scene $scene -group_path_count 1]
    if {![llength $path]} {
      error "eco: no $kind path through the new cells in $scene"
    }
    set slack [get_property [lindex $path 0] slack]
    puts $out "scene $scene ${kind}_ps [format %.1f $slack] margin_ps $margin\
      from [get_full_name [get_property [lindex $path 0] startpoint]]\
      to [get_full_name [get_property [lindex $path 0] endpoint]]"
    if {$slack < $margin} {
      incr short
    }
  }
}
close $out
puts "eco: $short scene checks of the changed paths are short of the margins"

# a net's pins by cell and pin name
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

if {$short} {
  # every cell of the filled layout is a start cell, the edit's own included
  set start_cells [cell_records]
  set edit_cells $::eco_cells
  set start_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set start_pins [$net getName] [pin_names $net]
    }
  }
  remove_fillers
  global_route -start_incremental
  hold_start_design $start_cells

  # hold_start_design leaves every net of the changed list free, release 1.1's nets that only gained a pin of an
  # edit cell among them. repair_timing works on the whole design and would buffer release 1.1's own endpoints
  # through those nets, so every net but the edit's own is held.
  foreach net [$block getNets] {
    if {![string match eco_net_* [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held $net
    }
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  release_start_design

  # the repair's cells alone are placed, with the edit's displacement limit
  set eco_max_displacement_um 30
  place_new_cells $start_cells
  report_start_cells $start_cells $reports/${stage}_moved.rpt
  set ::eco_cells [concat $edit_cells $::eco_cells]

  # wires come off the nets whose pins the repair changed; a net that the repair tried and restored may have lost
  # its wires all the same, and is routed again too
  set routed 0
  set unchanged 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_names $net]} {
      if {[$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
      incr unchanged
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::changed_nets $name $net
    incr routed
  }
  puts "eco: $routed nets routed again, $unchanged of them with unchanged pins"

  global_connect
  global_route -end_incremental -congestion_iterations $grt_congestion_iterations
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  filler_placement $fill_cells
  global_connect
}
write_changed $::env(STAGE_OUT)_changed.txt
save_stage
