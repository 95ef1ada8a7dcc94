source $::env(TOP_FLOW)/load.tcl
load_design
source $::env(TOP_GEOMETRY)

set block [ord::get_db_block]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

# one edge stretch for each group of ports
set regions [dict create {*}[join $fp_pin_regions]]
set grouped {}
foreach group $pin_groups {
  lassign $group name patterns
  set ports {}
  foreach pattern $patterns {
    # brackets in port names are indexes
    set pattern [string map {[ \\[ ] \\]} $pattern]
    lappend ports {*}[lsearch -all -inline -glob $signal_ports $pattern]
  }
  set ports [lsort -unique $ports]
  if {![llength $ports]} {
    error "pins: group $name matches no port"
  }
  puts "pins: $name, [llength $ports] ports on [dict get $regions $name]"
  set_io_pin_constraint -pin_names $ports -region [dict get $regions $name]
  lappend grouped {*}$ports
}
set loose [lmap port $signal_ports { expr {$port in $grouped ? [continue] : $port} }]
if {[llength $loose]} {
  error "pins: ports in no group: $loose"
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks

save_stage
