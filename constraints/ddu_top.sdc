set_cmd_units -time ps -capacitance fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift}} {
  error "ddu_top.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clk and pclk
# the clocks are asynchronous and every signal between them passes a two-flop synchronizer or is held under its
# handshake, so each crossing is bounded to one clk period from launch to capture and has no hold check
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check between asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asserted asynchronously and reach the clear pins of their synchronizers, and through the
# first stages the outputs that follow a reset at once (apb_pready, apb_pslverr, m_axi_awvalid, m_axi_wvalid), so
# their delay is bounded like a crossing and has no hold check
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check from an asynchronous reset, as above
set_false_path -hold -from [get_ports {rst_n presetn}]

# test controls
if {$mode eq "shift"} {
  # shift: test_mode clocks the pclk registers from clk and holds the synchronized resets inactive
  set_case_analysis 1 [get_ports test_mode]
  # shift: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} else {
  # func and mbist: no test mode, pclk clocks the apb slave
  set_case_analysis 0 [get_ports test_mode]
  # func and mbist: every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]

  set bist_select [expr {$mode eq "mbist"}]
  set select_cells [get_cells u_mbist.*select*]
  if {![llength $select_cells]} {
    error "ddu_top.sdc: no bist select register under u_mbist"
  }
  foreach pin [get_pins -of_objects $select_cells -filter "direction == output"] {
    # the bist select registers steer the sram input muxes: functional in func, bist in mbist (the flop has only an inverted output)
    set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? !$bist_select : $bist_select}] $pin
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups
set field_in [get_ports {fld_valid fld_data[*]}]
set field_out [get_ports fld_ready]
set payload_in [get_ports pay_in[*]]
set payload_out [get_ports pay_out[*]]
set patch_in [get_ports pat_ready]
set patch_out [get_ports {pat_valid pat_data[*]}]
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]}]
set axi_out [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_awlock m_axi_awcache[*] m_axi_awprot[*] m_axi_awqos[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast
  m_axi_bready}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_in [get_ports scan_in[*]]
set scan_out [get_ports scan_out[*]]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

if {$mode eq "shift"} {
  # shift: every port at 40% of the clk period
  set budget [expr {0.4 * $clk_period}]
  set inputs [concat $field_in $payload_in $patch_in $axi_in $apb_in $scan_in]
  set outputs [concat $field_out $payload_out $patch_out $axi_out $apb_out $scan_out]
  set_input_delay {*}$at_clk -max $budget $inputs
  set_input_delay {*}$at_clk -min 0 $inputs
  set_output_delay {*}$at_clk -max $budget $outputs
  set_output_delay {*}$at_clk -min 0 $outputs
} else {
  # west: parser field stream
  set_input_delay {*}$at_clk -max 376 $field_in
  set_input_delay {*}$at_clk -min 0 $field_in
  set_output_delay {*}$at_clk -max 376 $field_out
  set_output_delay {*}$at_clk -min 0 $field_out

  # west to east: payload bus
  set_input_delay {*}$at_clk -max 470 $payload_in
  set_input_delay {*}$at_clk -min 0 $payload_in
  set_output_delay {*}$at_clk -max 470 $payload_out
  set_output_delay {*}$at_clk -min 0 $payload_out

  # east: patch stream
  set_input_delay {*}$at_clk -max 423 $patch_in
  set_input_delay {*}$at_clk -min 0 $patch_in
  set_output_delay {*}$at_clk -max 423 $patch_out
  set_output_delay {*}$at_clk -min 0 $patch_out

  # north: axi4 write
  set_input_delay {*}$at_clk -max 518 $axi_in
  set_input_delay {*}$at_clk -min 0 $axi_in
  set_output_delay {*}$at_clk -max 518 $axi_out
  set_output_delay {*}$at_clk -min 0 $axi_out

  # south: apb on pclk
  set_input_delay {*}$at_pclk -max 4000 $apb_in
  set_input_delay {*}$at_pclk -min 0 $apb_in
  set_output_delay {*}$at_pclk -max 4000 $apb_out
  set_output_delay {*}$at_pclk -min 0 $apb_out

  # south: idle scan ports, at the share of the clk period that they have in shift
  set budget [expr {0.4 * $clk_period}]
  set_input_delay {*}$at_clk -max $budget $scan_in
  set_input_delay {*}$at_clk -min 0 $scan_in
  set_output_delay {*}$at_clk -max $budget $scan_out
  set_output_delay {*}$at_clk -min 0 $scan_out
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the top's srams have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
