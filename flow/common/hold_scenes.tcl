if {[info exists ::env(TOP_FLOW)]} {
  source $::env(TOP_FLOW)/load.tcl
  load_scenes
} else {
  source flow/common/open.tcl
}

# the port budgets depend on the parasitics, so the modes are read again after them
read_spef $::env(HOLD_SPEF)
source flow/common/modes.tcl

# hold slack of every timed endpoint in each scene; written last, so that a session cut short leaves no table
set table [open $::env(HOLD_TABLE).tmp w]
puts $table "endpoint\tscene\tslack"
foreach mode $::env(FLOW_MODES) {
  foreach scene $::flow_scenes($mode) {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    if {![llength $ends]} {
      error "hold scenes: no hold path in scene $scene"
    }
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      puts $table "[string map {\\ {}} $pin]\t$scene\t[format %.2f [get_property $end slack]]"
    }
    puts "hold scenes: $scene [llength $ends] endpoints"
  }
}
close $table
file rename -force $::env(HOLD_TABLE).tmp $::env(HOLD_TABLE)
