# libraries
set site asap7sc7p5t
set vt_flavours {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
# in layout the scan twins replace the plain flops, and repair must not turn one back because scan_en is held at 0
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQN* DFFL* DHL* DLL*}
set top_macros {fakeram7_64x256 fakeregfile_128x64}

# floorplan
# the bank row along the south edge, four abstracts west to east, all R0
set fp_bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set fp_channel_um 12.0
# west edge of bank 0 and east edge margin of the macro column
set fp_west_margin_um 0.0
set fp_east_margin_um 1.0
# the slot fifo above the patch queue, pin edges facing west
set fp_column_macros {u_slot_ram.u_macro u_patch_ram.u_macro}
set fp_column_strip_um 8.0
set fp_macro_gap_um 4.0
set fp_macro_halo_um 2.0
set fp_bank_halo_um 0.5
# band height from the long horizontal nets of the netlist: their share of the M4 and M6 tracks
set fp_long_net_layers {M4 M6}
# the centre's own wiring shares the band's tracks at its east end, where at 70% the global route overflowed
set fp_track_share 0.55
# three rows of margin: with four, the band's rounding up to whole rows took the die 52 um2 over its outline
# goal of 110,000 um2 once synthesis gave 1,329 long nets in place of 1,326
set fp_band_margin_um 0.81
# logic regions: name, instance patterns (registers; the logic between them follows), anchor
# the top's bist controller stands beside its two srams, so that its wide data and compare buses stay off the band;
# the result fifos stand with the reassembler, whose pop and head would else cross the band and back in one cycle
set fp_utilization 0.46
set fp_groups {
  {ingest   {u_ingest.*}                                                        west}
  {payload1 {u_payload.pay_stage1*}                                             0.333}
  {centre   {u_hash.* u_dispatch.* u_allocator.* u_axi_engine.* u_control.*}    0.5}
  {payload2 {u_payload.pay_stage2*}                                             0.85}
  {bank0    {u_dispatch.g_edge[0].* u_dispatch.dsp_valid_q[0]* g_chain[0].* u_reassembler.g_bank[0].band_*
             busy_q[0]* bank_idle_q[0]* bist_done_q[0]* parity_q[0]*}           u_bank0}
  {bank1    {u_dispatch.g_edge[1].* u_dispatch.dsp_valid_q[1]* g_chain[1].* u_reassembler.g_bank[1].band_*
             busy_q[1]* bank_idle_q[1]* bist_done_q[1]* parity_q[1]*}           u_bank1}
  {bank2    {u_dispatch.g_edge[2].* u_dispatch.dsp_valid_q[2]* g_chain[2].* u_reassembler.g_bank[2].band_*
             busy_q[2]* bank_idle_q[2]* bist_done_q[2]* parity_q[2]*}           u_bank2}
  {bank3    {u_dispatch.g_edge[3].* u_dispatch.dsp_valid_q[3]* g_chain[3].* u_reassembler.g_bank[3].band_*
             busy_q[3]* bank_idle_q[3]* bist_done_q[3]* parity_q[3]*}           u_bank3}
  {column   {u_slot_fifo.* u_slot_ram.* u_reassembler.* u_patch_queue.* u_patch_ram.* u_mbist.*} column}
}
# nets of more loads than this do not pull logic into a region
set fp_group_fanout_limit 16
set fp_group_depth 12

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25
set tap_halo_um 1.0

# power grid: M1 and M2 rails, M5 and M6 straps in the top's own area, M7 to M9 over the whole die
set pdn_rail_width_um 0.018
set pdn_rail_pitch_um 0.54
# the vertical straps are placed by their offset from the east edge; M5 straps stand 6 um in from it: with 2 um
# the rails east of the last strap ran 10 um from it and dropped 2.7%; at half the pitch the via stacks cost the
# band's M4 tracks and the placement lost 50 ps
set pdn_m5 {width 0.12 spacing 0.072 pitch 10.8 east_offset 5.988}
set pdn_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set pdn_m7 {width 0.544 spacing 0.256 pitch 10.8 east_offset 7.988}
set pdn_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set pdn_m9 {width 1.6 spacing 1.0 pitch 21.6 east_offset 5.988}
# over the srams, so that the narrow register file gets three straps and not one, and M6 as densely: with the
# top's M6 alone the register file still dropped 2.3%
set pdn_sram_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.5}
set pdn_sram_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 1.0}
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_groups {
  {west  {fld_valid fld_ready fld_data[*] pay_in[*]}}
  {east  {pay_out[*]}}
  {patch {pat_valid pat_ready pat_data[*]}}
  {north {m_axi_*}}
  {clock {clk rst_n}}
  {apb   {pclk presetn apb_*}}
  {test  {test_mode scan_en}}
  {scan_west {scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
              scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
              scan_out[8] scan_out[9] scan_out[10] scan_out[11]}}
  {scan_east {scan_in[2] scan_in[3] scan_out[2] scan_out[3] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
              scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
              scan_out[16] scan_out[17] scan_out[18] scan_out[19]}}
}

# scan
set scan_chains 4
# each plain flop by its scan twin of the same size and flavour
set scan_swap_prefixes {DFFHQN SDFH}
set scan_flop_pattern SDFH*
set flop_pattern {DFF* SDF*}
set scan_balance 0.10
set clock_root_hops 32
# chains are ordered again behind the tree, leaf by leaf, by their hold at the fast corner in shift
set scan_order_scene shift_fast
set scan_order_skew_weight 4.0

# global placement
set gpl_density 0.55
set gpl_seed 1

# detailed placement and repair
set port_buffer BUFx2_ASAP7_75t_R
set dpl_max_displacement_um 20
set repair_slew_margin 20
set repair_cap_margin 20
set repair_setup_margin 0.0

# wire estimates
set routing_layers M2-M7
set clock_routing_layers M4-M7
set grt_layer_adjustment 0.25
set grt_congestion_iterations 100

# clock tree
set test_controls {scan_en test_mode}
set macro_clock_pins {clk wclk rclk}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
# the tree itself of the strong buffers only: with the weak ones the builder put BUFx6f on 30 fF branches, whose
# edges reached the registers at over 120 ps at SS; leaves of 16 sinks, since 32 stretched along the column's strips
set clock_tree_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_leaf_fanout 16
set clock_sink_slew 80
# the longest side of a leaf's sinks, beyond which the leaf is cut, and twice the distance from its sinks' centre
# beyond which the leaf buffer is moved there (cts.tcl); the builder's own diameter bound left those leaves as they were
set clock_leaf_diameter_um 25
set clock_buffer_padding 10
set clock_gate_cells {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set cts_setup_margin 10
set cts_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
set route_setup_margin 5
# after the repair at global route, cells go one drive smaller where every path through them keeps the margin of
# the threshold recovery, except the delay cells of the hold repair and the cells without logic
set downsize_setup_margin 45
set downsize_floors {100 70 55}
set downsize_keep {HB* TIE* FILL* DECAP* TAP*}
# neither the smaller drives nor the regular flavour may raise a net's slew over 80% of the kit's 320 ps limit:
# the extraction of the routed wires read 379 ps on a net that the eco's own parasitics had kept under 320 ps
# (sizing-2)
set recovery_slew_ceiling 256

# eco on the routed layout
set eco_setup_margin 5
# the flow's timer read hold at FF within 0.4 ps of sign-off on the extracted layout; the rest of the guard
# band covers the wires that the eco itself routes again
set eco_hold_margin 2
# hold of the interfaces at FF without the common clock path's credit: 13.5 ps and the eco's guard band
set port_hold_target 15.5
# low-threshold cells go back to the regular flavour while every path through them keeps 45 ps of setup, which
# covers the 40 ps of the functional sram paths and the 24 ps that the interfaces keep for the chip's clock
set threshold_setup_margin 45
set threshold_floors {100 70}

# fill and final
# each threshold flavour has its own implant, and a gap takes fill of its neighbours' flavour
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
