set_cmd_units -time ps -capacitance fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift}} {
  error "ddu_bank.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$mode eq "shift"} {
  # shift mode: the top holds test_mode high for as long as it shifts
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional and bist modes: test_mode is low outside scan
  set_case_analysis 0 [get_ports test_mode]
  # functional and bist modes: every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]

  set bist_select [expr {$mode eq "mbist"}]
  foreach pin [get_pins -of_objects [get_cells u_mbist.select*] -filter "direction == output"] {
    # the bist select register steers every sram input mux, held at functional in func and at bist in mbist (its flop has only an inverted output)
    set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? !$bist_select : $bist_select}] $pin
  }
}

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the band registers at the north edge
if {$mode eq "shift"} {
  set input_budget [expr {0.4 * $period}]
  set output_budget [expr {0.4 * $period}]
} else {
  set input_budget 300
  set output_budget 300
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
