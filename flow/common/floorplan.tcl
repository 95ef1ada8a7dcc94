source flow/common/open.tcl
source $::env(FLOORPLAN_TCL)

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(FLOW_TRACKS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# macros at the places that the floorplan script derived
foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# taps, with rows cut back by the halo around each macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# macro report for the legality check
set core [$block getCoreArea]
set report [open $reports/${stage}_macros.rpt w]
puts $report "core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]"
puts $report "grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]\
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $report

source flow/common/save.tcl
