proc port_hold_slack {port} {
  set direction [get_property $port direction]
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return Inf
  }
  get_property [lindex $ends 0] slack
}

# a delay cell of the given kind on each port path short of the target; a port that already has one of these
# cells has it changed to the given kind instead
proc port_hold_cells {ports target cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set changed 0
  foreach port $ports {
    if {[port_hold_slack $port] >= $target} continue
    set name [get_full_name $port]
    set net [get_nets -of_objects $port]
    if {[get_property $port direction] eq "input"} {
      set port_buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
      if {[llength $port_buffer] != 1} {
        error "port_hold: $name has [llength $port_buffer] loads, not its port buffer alone"
      }
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]] \
        -filter "direction == input"]
    } else {
      set port_buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set loads [get_pins [get_full_name $port_buffer]/A]
    }
    set cells [lsort -unique [lmap pin $loads { get_full_name [get_cells -of_objects $pin] }]]
    if {[get_property $port direction] ne "input"} {
      set cells [lmap pin [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction == output"] {
        get_full_name [get_cells -of_objects $pin] }]
    }
    if {[llength $cells] == 1 && [string match port_hold* [lindex $cells 0]]} {
      [$block findInst [lindex $cells 0]] swapMaster $master
      incr changed
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_hold -net_name port_hold_net
    incr added
  }
  puts "port_hold: $added ports given a $cell, $changed changed to it, for $target ps of hold"
}
