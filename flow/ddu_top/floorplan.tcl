source $::env(TOP_FLOW)/load.tcl
load_design
source $::env(TOP_GEOMETRY)
source $::env(TOP_GROUPS)

# die and rows
initialize_floorplan -die_area $fp_die -core_area $fp_core -site $site
source $platform/openRoad/make_tracks.tcl

# bank row and macro column
set block [ord::get_db_block]
foreach macro $fp_macros {
  lassign $macro name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# taps, also in the channels
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo_um -halo_width_y $tap_halo_um

# logic regions
set dbu [$block getDbUnitsPerMicron]
foreach entry $fp_regions {
  lassign $entry name box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set missing 0
  foreach member $fp_members($name) {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    $region addInst $inst
  }
  puts "region $name: [llength $fp_members($name)] cells, $missing not found"
  if {$missing} {
    error "floorplan: cells of region $name are missing from the netlist"
  }
}

save_stage
