source $::env(TOP_FLOW)/load.tcl
source flow/common/eco_reroute.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
unset_dont_use $hold_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# repair on the extracted wires of the routed layout
read_spef $::env(ECO_SPEF)
source flow/common/modes.tcl
source flow/common/stage_report.tcl
file rename -force $reports/${stage}_summary.rpt $reports/${stage}_before.rpt

remove_fillers
set places [eco_record_places]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
# the repair aims about 1% of the period above any margin it is given, which padded some 1,400 ends that met hold
# (top-route-8); a margin just under 0 repairs only the ends that miss, and the guard band is then held as a floor
repair_timing -hold -hold_margin -0.01
foreach scene [get_scenes] {
  set hold [worst_slack -min -scene [get_name $scene]]
  puts "eco: hold in [get_name $scene] at [format %.1f $hold] ps"
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
    break
  }
}

# the chip's own clock variation on its branch to the patch interface's peer takes some 13.5 ps of hold at FF,
# which the port budgets leave to no side: a delay cell ahead of each patch output's port buffer holds it
if {![info exists ::patch_out]} {
  error "eco: the constraints define no patch_out port group"
}
foreach port $::patch_out {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set port_buffer [get_full_name [get_cells -of_objects $driver]]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $port_buffer/A] -buffer_name patch_hold \
    -net_name patch_hold_net
}

# every at-speed interface keeps 13.5 ps of hold at FF by the block's timing view for the chip's own clock variation
# (design review row 26), and the view gives no credit for the clock path that a port register shares with the
# reference register: a delay cell ahead of the register behind each input, or ahead of each output's port buffer, where the path holds
# less without that credit, a larger one where the first is short
source $::env(TOP_FLOW)/port_hold.tcl
set ::sta_crpr_enabled 0
foreach cell $hold_cells {
  port_hold_cells [concat $::field_in $::field_out $::payload_in $::payload_out $::patch_in $::axi_in $::axi_out] \
    $port_hold_target $cell
}
set ::sta_crpr_enabled 1

# thresholds back to the regular flavour where setup slack allows
source flow/common/thresholds.tcl
recover_thresholds $threshold_setup_margin $threshold_floors $recovery_slew_ceiling

# the detailed route lays some nets longer than global routing estimated them, a little over the slew limit
source $::env(TOP_FLOW)/upsize.tcl
set resized_nets [upsize_slow_drivers $layout_dont_use $reports/${stage}_upsize.rpt 3]
detailed_placement -max_displacement $dpl_max_displacement_um

eco_unroute_moved $places
upsize_unroute $resized_nets
global_connect
global_route -end_incremental -congestion_iterations $grt_congestion_iterations
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt
source flow/common/supply_report.tcl

save_stage
