# design
set design ddu_bank
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan
set die_width 80.0
set core_margin 1.08
set target_utilization 0.54
set north_strip 6.48
set macro_halo 2.0
set macro_orientation R0
# the sram pins are 24 nm squares on M4, which the router reaches only where
# an M4 track crosses them: that needs each macro's y on a multiple of the pitch
set macro_y_grid 0.048
set macro_master fakeram_256x128
set upper_row {*u_key0.u_macro *u_key1.u_macro *u_key2.u_macro}
set lower_row {*u_key3.u_macro *u_meta.u_macro}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set grid_pin_layer M6

# pins
set pin_layer M5
set pin_width 0.024
set pin_length 0.192
set pin_strap_clearance 0.1
set pin_order {dsp_valid dsp_set* dsp_len* dsp_key* dsp_credit res_credit res_* alc_* clk rst_n ctl_* test_mode scan_en scan_in* scan_out* wrq_credit wrq_valid wrq_len* wrq_handle* wrq_key*}

# routing layers
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_chains 4
set scan_flop_map {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_flop_pattern SDFH*
set flop_pattern {DFF* SDF*}
set clock_root_hops 32
# chains are ordered again behind the tree, leaf by leaf, by their hold at the fast corner in shift
set scan_order_scene shift_fast
set scan_order_skew_weight 1.0

# placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.62
set place_keep_resize 0

# timing
set test_controls {scan_en test_mode}

# clock tree
set macro_clock_pin clk
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_leaf_fanout 32
set setup_margin 15
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
set min_clock_routing_layer M4
set routing_adjustment 0.25
set route_slew_margin 10
set route_cap_margin 10
set route_setup_margin 10

# eco on the routed layout
# the flow's timer read hold at FF within 0.4 ps of sign-off on the extracted layout; the rest of the guard
# band covers the wires that the eco itself routes again
set eco_hold_margin 2

# fill and final
# each threshold flavour has its own implant, and a gap takes fill of its neighbours' flavour
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
