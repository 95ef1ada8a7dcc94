source $::env(TOP_FLOW)/load.tcl
source flow/ddu_top_eco/edit_procs.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]

# the start layout's cells, their places and placement states, before anything changes
set start_cells [cell_records]
remove_fillers
global_route -start_incremental
index_registers

# sources, each the inverted output of its register
set n_access [register_output u_control.u_bridge_clk.access]
set n_write [register_output u_control.u_bridge_clk.access_write]
for {set bit 0} {$bit < 4} {incr bit} {
  set n_index($bit) [register_output "u_control.u_bridge_clk.access_index\[$bit\]"]
}
for {set bit 0} {$bit < 21} {incr bit} {
  set n_wdata($bit) [register_output "u_control.u_bridge_clk.access_wdata\[$bit\]"]
}
set n_enable [register_output u_control.u_regs.cfg_enable]
set n_bist_running [register_output u_control.u_regs.bist_running]
set n_bist_start [register_output u_control.u_regs.bist_start]
set n_clear_pending [register_output u_control.u_regs.clear_pending]
set n_clear_start [register_output u_control.u_regs.clear_start]
set reset [reset_net u_control.u_clk_reset_sync.assert_sync\[1\]]

# each source is taken from the copy of its net that reaches nearest to the register decode
set decode_point [register_centre {u_control.u_bridge_clk.access u_allocator.pointer_q[0] u_control.u_regs.cfg_enable}]
foreach name {n_access n_write n_enable n_bist_running n_bist_start n_clear_pending n_clear_start reset} {
  set $name [nearest_copy [set $name] $decode_point]
}
foreach key [array names n_index] {
  set n_index($key) [nearest_copy $n_index($key) $decode_point]
}

# the datapath's idle, the banks' busy and the BIST's busy already reach the decode from far along the band,
# as nets that the search below proves by their truth tables
set dp_idle [existing_function {idle_q u_ingest.ready_q} {$r0 && !$r1} $decode_point]
set banks_quiet [existing_function {busy_q[0] busy_q[1] busy_q[2] busy_q[3]} {!($r0 || $r1 || $r2 || $r3)} \
  $decode_point]
set bist_quiet [existing_function {bank_bist_running_q u_mbist.u_patch_mbist.select u_mbist.u_slot_mbist.select} \
  {!($r0 || $r1 || $r2)} $decode_point]

# pointer load: a write of ALLOC_PTR (index 7) while idle and out of reset
eco_cell pointer_address NOR3x1_ASAP7_75t_R {A n_index(0) B n_index(1) C n_index(2) Y address}
eco_cell pointer_strobe NOR2x1_ASAP7_75t_R {A n_access B n_write Y strobe}
eco_cell pointer_idle_control AND5x1_ASAP7_75t_R {A n_enable B n_bist_running C n_clear_pending D n_clear_start
  E n_bist_start Y idle_control}
eco_cell pointer_idle_datapath AND4x1_ASAP7_75t_R {A dp_idle B banks_quiet C bist_quiet D reset Y idle_datapath}
eco_cell pointer_load AND5x2_ASAP7_75t_R {A strobe B address C n_index(3) D idle_control E idle_datapath Y load}
eco_cell pointer_load_inverter INVx3_ASAP7_75t_R {A load Y load_n}

# loaded value: bits 20:0 of the write, and 1 for a write of 0
for {set group 0} {$group < 4} {incr group} {
  set pins {}
  foreach pin {A B C D E} offset {1 2 3 4 5} {
    lappend pins $pin "n_wdata([expr {5 * $group + $offset}])"
  }
  eco_cell pointer_zero_$group AND5x1_ASAP7_75t_R [concat $pins Y zero_$group]
}
eco_cell pointer_zero AND4x1_ASAP7_75t_R {A zero_0 B zero_1 C zero_2 D zero_3 Y zero}
eco_cell pointer_value_0_inverter INVx1_ASAP7_75t_R {A n_wdata(0) Y wdata_0}
eco_cell pointer_value_0 OR2x2_ASAP7_75t_R {A wdata_0 B zero Y value_0}
for {set bit 1} {$bit < 21} {incr bit} {
  eco_cell pointer_value_$bit INVx1_ASAP7_75t_R [list A n_wdata($bit) Y value_$bit]
}

# the pointer register takes the value on a load, and the consumed count goes to 0
for {set bit 0} {$bit < 21} {incr bit} {
  splice_d "u_allocator.pointer_q\[$bit\]" pointer_mux_$bit AO22x1_ASAP7_75t_R \
    [list A1 load A2 value_$bit B1 load_n B2 OLD_D]
}
for {set bit 0} {$bit < 4} {incr bit} {
  splice_d "u_allocator.consumed_q\[$bit\]" consumed_clear_$bit AND2x2_ASAP7_75t_R [list A OLD_D B load_n]
}

# ID reads 0x4444_5502: bit 0 of the read data cleared and bit 1 set on a read of index 0
eco_cell id_access INVx1_ASAP7_75t_R {A n_access Y access}
eco_cell id_address AND4x1_ASAP7_75t_R {A n_index(0) B n_index(1) C n_index(2) D n_index(3) Y id_address}
eco_cell id_read_inverted NAND2x1_ASAP7_75t_R {A access B id_address Y id_read_n}
eco_cell id_read INVx1_ASAP7_75t_R {A id_read_n Y id_read}
splice_d "u_control.u_bridge_clk.ack_rdata\[0\]" id_bit_0 AND2x2_ASAP7_75t_R {A OLD_D B id_read_n}
splice_d "u_control.u_bridge_clk.ack_rdata\[1\]" id_bit_1 OR2x2_ASAP7_75t_R {A OLD_D B id_read}

global_connect
report_edit $reports/${stage}_edit.rpt

# new cells into free sites beside the cells that they join, every start cell held where it stands
set eco_max_displacement_um 30
place_new_cells $start_cells

# slew, capacitance and fanout of the new and changed nets, by placement estimates; nothing else may change
estimate_parasitics -placement
hold_start_design $start_cells
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
release_start_design
place_new_cells $start_cells
check_placement -verbose -report_file_name $reports/${stage}_placement.rpt
report_start_cells $start_cells $reports/${stage}_moved.rpt

# only the nets whose pins changed lose their wires, and the incremental route lays them again
unroute_changed_nets
write_changed $::env(STAGE_OUT)_changed.txt
global_connect
tee -file $reports/${stage}_route.rpt [list global_route -end_incremental -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion.rpt -verbose]
save_stage
