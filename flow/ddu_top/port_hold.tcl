# the shortest path of a port, to the register or from the register at its other end
proc port_hold_path {port} {
  set direction [get_property $port direction]
  find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay min \
    -group_path_count 1 -endpoint_path_count 1
}

# a delay cell of the given kind on each port path short of the target, ahead of the register that an input's
# short path reaches or of an output's port buffer; where one of these cells stands there already, it takes the
# given kind instead
proc port_hold_cells {ports target cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set changed 0
  set short {}
  foreach port $ports {
    set input [expr {[get_property $port direction] eq "input"}]
    set left_short 0
    # an input may reach several registers by short paths, each taken in turn
    for {set round 0} {$round < 8} {incr round} {
      set ends [port_hold_path $port]
      if {![llength $ends] || [get_property [lindex $ends 0] slack] >= $target} {
        break
      }
      if {$input} {
        # at the register that the short path reaches, so that the port's long paths keep their setup
        set loads [get_property [lindex $ends 0] endpoint]
      } else {
        set net [get_nets -of_objects $port]
        set port_buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set loads [get_pins [get_full_name $port_buffer]/A]
      }
      set cells [lmap pin [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction == output"] {
        get_full_name [get_cells -of_objects $pin] }]
      if {[llength $cells] == 1 && [string match port_hold* [lindex $cells 0]]} {
        set existing [$block findInst [lindex $cells 0]]
        if {[[$existing getMaster] getName] eq $cell} {
          set left_short 1
          break
        }
        $existing swapMaster $master
        incr changed
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_hold -net_name port_hold_net
      incr added
    }
    if {$round == 8} {
      set ends [port_hold_path $port]
      set left_short [expr {[llength $ends] && [get_property [lindex $ends 0] slack] < $target}]
    }
    if {$left_short} {
      lappend short [get_full_name $port]
    }
  }
  puts "port_hold: $added cells of $cell added, $changed changed to it, for $target ps of hold"
  if {[llength $short]} {
    puts "port_hold: [llength $short] ports still under $target ps after the cells of $cell: [lrange $short 0 9]"
  }
}
