set session $::env(PORT_SESSION)
set reports [file dirname $::env(PORT_REPORT)]
file mkdir $reports
file delete -force $::env(PORT_REPORT)

proc require {what path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "port timing: no $what at $path"
  }
}

# libraries of the one corner
if {![llength $::env(PORT_LIBS)]} {
  error "port timing: no libraries for session $session"
}
foreach lib $::env(PORT_LIBS) {
  require library $lib
  read_liberty $lib
}

# the routed block with its parasitics, or a wrapper around the block's own timing view
if {[info exists ::env(PORT_DB)]} {
  require database $::env(PORT_DB)
  require parasitics $::env(PORT_SPEF)
  read_db $::env(PORT_DB)
  read_spef $::env(PORT_SPEF)
} else {
  require netlist $::env(PORT_NETLIST)
  read_verilog $::env(PORT_NETLIST)
  link_design $::env(PORT_TOP)
}

# constraints of the mode, read after the parasitics so that the port budgets count from the
# register nearest the clock's mean arrival on the extracted tree
require constraints $::env(PORT_SDC)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(PORT_MODE)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(PORT_SDC_OUT)]} {
  write_sdc $::env(PORT_SDC_OUT)
}

proc worst_slack_of {args} {
  set worst none
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "none" ? "none" : [format %.1f $worst]}
}

set report [open $::env(PORT_REPORT).tmp w]
puts $report "session $session"

# the register that each clock's port budgets count from, at both ends of its arrival; in shift the test
# clock mux takes pclk off every register
if {[info exists ::env(PORT_DB)]} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      puts $report "reference $name none"
      continue
    }
    set pin [lindex $words $at+1]
    with_output_to_variable arrival { report_arrival -digits 3 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "port timing: no arrival of $name at [get_full_name $pin]"
    }
    puts $report "reference $name [get_full_name $pin] early_ps $early late_ps $late"
  }
}

# worst slack of each interface, its inputs and outputs together, as sign-off counts it and again without
# the credit for the clock path that a port register shares with the reference register, which a register
# outside the block does not share
proc interface_slacks {patterns} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach selection [list [list -from $inputs] [list -to $outputs]] {
      if {![llength [lindex $selection 1]]} continue
      set slack [worst_slack_of {*}$selection -path_delay $delay]
      if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

set lines {}
foreach {interface patterns} $::env(PORT_INTERFACES) {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "port timing: interface $interface matches no port ($patterns)"
  }
  dict set lines $interface [list [llength $ports] {*}[interface_slacks $patterns]]
}
set ::sta_crpr_enabled 0
foreach {interface patterns} $::env(PORT_INTERFACES) {
  lassign [dict get $lines $interface] count setup hold
  lassign [interface_slacks $patterns] setup_apart hold_apart
  puts $report "interface $interface ports $count setup_ps $setup hold_ps $hold setup_no_crpr_ps $setup_apart\
    hold_no_crpr_ps $hold_apart"
}
set ::sta_crpr_enabled 1
puts $report "end $session"
close $report
file rename -force $::env(PORT_REPORT).tmp $::env(PORT_REPORT)
