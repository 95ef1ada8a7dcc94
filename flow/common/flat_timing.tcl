set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session ${mode}_$corner
set reports $::env(FLAT_REPORTS)
set banks $::env(FLAT_BANKS)
# a development run leaves the top's wires unannotated: it is no sign-off, every line says so, and it fails
set development [expr {[info exists ::env(FLAT_DEV_UNANNOTATED_TOP)] && $::env(FLAT_DEV_UNANNOTATED_TOP) eq "1"}]

proc require {what path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat timing: no $what at $path"
  }
}

file mkdir $reports
foreach old [glob -nocomplain -directory $reports *.rpt] {
  file delete $old
}

# libraries of the one corner
if {![llength $::env(FLAT_LIBS)]} {
  error "flat timing: no libraries for corner $corner"
}
foreach lib $::env(FLAT_LIBS) {
  require library $lib
  set name [file tail $lib]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} {
    error "flat timing: $name is not of corner $corner"
  }
  read_liberty $lib
}

# netlists
require "top netlist" $::env(FLAT_TOP_NETLIST)
require "bank netlist" $::env(FLAT_BANK_NETLIST)
if {!$development} {
  require "top parasitics" $::env(FLAT_TOP_SPEF)
}
require "bank parasitics" $::env(FLAT_BANK_SPEF)
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design ddu_top

# link
set link_report [open $reports/link.rpt w]
set modules [get_cells -hier * -filter "is_hierarchical == true"]
if {[lsort [lmap cell $modules { get_full_name $cell }]] ne [lsort $banks]} {
  error "flat timing: the hierarchy is [lmap cell $modules { get_full_name $cell }], not the banks $banks"
}
foreach bank $banks {
  set ref [get_property [get_cells $bank] ref_name]
  if {$ref ne "ddu_bank"} {
    error "flat timing: $bank is a $ref, not a ddu_bank"
  }
  puts $link_report "bank $bank ddu_bank cells [llength [get_cells $bank/* -filter {liberty_cell != NULL}]]"
}
# taps, decaps and fillers have no timing view and no signal pin, so they stay empty boxes; any other cell
# without a view is a fault
set physical_only {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set unlinked [get_cells -quiet -hier * -filter "is_hierarchical == false && liberty_cell == NULL"]
set boxes {}
set faults {}
foreach cell $unlinked {
  set ref [get_property $cell ref_name]
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $ref]} {
      set physical 1
    }
  }
  if {!$physical || [llength [get_pins -quiet -of_objects $cell]]} {
    lappend faults "[get_full_name $cell] ($ref)"
  } else {
    dict incr boxes $ref
  }
}
foreach ref [lsort [dict keys $boxes]] {
  puts $link_report "physical_only $ref [dict get $boxes $ref]"
}
puts $link_report "unresolved [llength $faults]"
foreach fault $faults {
  puts $link_report "unresolved $fault"
}
close $link_report
if {[llength $faults]} {
  error "flat timing: [llength $faults] cells have no library cell, first [lindex $faults 0]; see $reports/link.rpt"
}

# parasitics: the top's, then the bank's once for each instance
if {!$development} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# annotation: a driver may go without parasitics only where its net has no load, and so no wire (an unused
# full adder carry, a spare buffer, an input port that nothing reads)
proc net_loads {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return -1
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  with_output_to_variable text { report_net [get_full_name $net] }
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    return -1
  }
  return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated} $line]} {
    set section partial
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend $section [string trim $line]
  }
}
if {![regexp {Found \d+ unannotated} $annotation] || ![regexp {Found \d+ partially unannotated} $annotation]} {
  error "flat timing: report_parasitic_annotation gave no counts"
}

set annotation_report [open $reports/annotation.rpt w]
puts -nonewline $annotation_report $annotation
set refused {}
set allowed 0
set top_wires 0
foreach driver $unannotated {
  if {$development && [lindex [split $driver /] 0] ni $banks} {
    incr top_wires
    continue
  }
  set loads [net_loads $driver]
  if {$loads == 0} {
    puts $annotation_report "allowed $driver: no load"
    incr allowed
  } else {
    lappend refused $driver
    puts $annotation_report "refused $driver: [expr {$loads < 0 ? "not found" : "$loads loads"}]"
  }
}
if {$development} {
  puts $annotation_report "development: $top_wires top drivers and [llength $partial] boundary drivers left without the top's wires"
} else {
  foreach driver $partial {
    lappend refused $driver
    puts $annotation_report "refused $driver: partly annotated"
  }
}
puts $annotation_report "annotation allowed $allowed refused [llength $refused]"
close $annotation_report
if {[llength $refused]} {
  error "flat timing: [llength $refused] drivers lack parasitics, first [lindex $refused 0]; see $reports/annotation.rpt"
}

# the top's port budgets count from the register nearest the clock's mean arrival, which the top's own timing
# takes with the banks and srams as macros; flat, the banks' 26,000 registers would move that reference by
# some 50 ps, so the clock is held off the banks and the top's srams while the constraints are read
set held {}
foreach bank $banks {
  lappend held {*}[get_pins -of_objects [get_nets $bank/clk]]
}
set memories [lmap cell [get_cells -quiet * -filter "is_memory == true"] { get_full_name $cell }]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [string last / $name]-1] ni $memories} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [net_loads [get_full_name $driver]] != 1} {
    error "flat timing: [get_full_name $pin] has no clock buffer of its own to hold the clock off"
  }
  lappend held $driver
}
set_disable_timing $held

# constraints of the mode; the top's derates and uncertainties hold for the whole flat design
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]
set references [lmap clock [all_clocks] { at_mean_arrival [get_full_name $clock] }]
unset_disable_timing $held

# each bank's bist select and sram derate, once per instance
if {$mode ne "shift"} {
  set bist_select [expr {$mode eq "mbist"}]
  foreach bank $banks {
    set select_cells [get_cells -quiet $bank/u_mbist.select*]
    if {![llength $select_cells]} {
      error "flat timing: no bist select register under $bank/u_mbist"
    }
    foreach pin [get_pins -of_objects $select_cells -filter "direction == output"] {
      set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? !$bist_select : $bist_select}] $pin
    }
  }
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# the banks' test controls, held from the top's ports
set control_value [expr {$mode eq "shift"}]
set constants [open $reports/constants.rpt w]
foreach bank $banks {
  foreach control {test_mode scan_en} {
    foreach pin [get_pins -quiet -of_objects [get_nets $bank/$control]] {
      with_output_to_variable text { report_constant $pin }
      set value [lindex $text end]
      puts $constants "$bank/$control [get_full_name $pin] $value"
      if {$value ne $control_value} {
        error "flat timing: $bank/$control reaches [get_full_name $pin] as $value, not $control_value"
      }
    }
  }
}
close $constants

# worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# across the bank boundary, and inside each bank
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
  foreach pin [get_pins $bank/* -filter "direction == input"] {
    if {[get_full_name $pin] ne "$bank/clk"} {
      lappend bank_inputs $pin
    }
  }
  lappend bank_outputs {*}[get_pins $bank/* -filter "direction == output"]
}

proc worst_slack_of {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.1f [get_property [lindex $ends 0] slack]
}

# the band registers' paths into a bank, apart from the ports' that pass the band
set top_registers {}
foreach cell [all_registers -cells] {
  if {[lindex [split [get_full_name $cell] /] 0] ni $banks} {
    lappend top_registers $cell
  }
}

set crossing {}
set sides [list into [list -through $bank_inputs] into_reg [list -from $top_registers -through $bank_inputs] \
  out [list -through $bank_outputs]]
foreach {side selection} $sides {
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay {*}$selection -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 > $reports/${side}_bank_$check.rpt
    lappend crossing ${side}_${check}_ps [worst_slack_of -path_delay $delay {*}$selection]
  }
}

set inside {}
foreach {check delay} {setup max hold min} {
  set worst none
  file delete $reports/inside_bank_$check.rpt
  foreach bank $banks {
    set cells [get_cells $bank/* -filter "liberty_cell != NULL"]
    report_checks -path_delay $delay -from $cells -to $cells -fields {slew cap fanout} -digits 1 >> $reports/inside_bank_$check.rpt
    set slack [worst_slack_of -path_delay $delay -from $cells -to $cells]
    lappend inside ${bank}_${check}_ps $slack
    if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  lappend crossing inside_${check}_ps $worst
}

# the registers that the port budgets counted from
set reference_line {}
foreach words $references {
  set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    lappend reference_line $clock none
    continue
  }
  set pin [lindex $words $at+1]
  with_output_to_variable arrival { report_arrival -digits 1 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
    error "flat timing: no arrival of $clock at [get_full_name $pin]"
  }
  lappend reference_line $clock [get_full_name $pin] ${clock}_latency_ps [format %.1f [expr {($early + $late) / 2}]]
}

# summary, written last so that a session cut short leaves none
set summary [open $reports/summary.rpt.tmp w]
puts $summary "session $session setup_wns_ps [format %.1f [worst_slack -max]] setup_tns_ps [format %.1f [total_negative_slack -max]]\
  hold_wns_ps [format %.1f [worst_slack -min]] hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $summary "crossing $session $crossing"
puts $summary "inside $session $inside"
puts $summary "reference $session $reference_line"
puts $summary "end $session"
close $summary
file rename -force $reports/summary.rpt.tmp $reports/summary.rpt

# development runs: every line of every report is marked, and the session fails
if {$development} {
  foreach path [glob -directory $reports *.rpt] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    foreach line [split [string trimright $text \n] \n] {
      puts $handle "not flat sign-off: $line"
    }
    close $handle
  }
  error "flat timing: development run without the top's parasitics, not flat sign-off"
}
