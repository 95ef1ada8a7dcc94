source $::env(TOP_FLOW)/load.tcl
source flow/ddu_top_eco/edit_procs.tcl
source flow/ddu_top_rev3/spare_procs.tcl
load_scenes

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set stage [file tail $::env(STAGE_OUT)]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set start_cells [cell_records]
global_route -start_incremental
index_registers
index_spares
set ::changed_nets {}
set ::gates {}
set ::moved_pins {}

# sources, each the inverted output of its register
set n_access [register_output u_control.u_bridge_clk.access]
for {set bit 0} {$bit < 4} {incr bit} {
  set n_index($bit) [register_output "u_control.u_bridge_clk.access_index\[$bit\]"]
}
set n_clear_start [register_output u_control.u_regs.clear_start]

set decode_point [register_centre {u_control.u_bridge_clk.access u_control.u_regs.clear_start u_control.u_regs.bist_start}]
set n_access [nearest_copy $n_access $decode_point]
foreach bit [array names n_index] {
  set n_index($bit) [nearest_copy $n_index($bit) $decode_point]
}

# functions that release 1.1 and revision 2 already compute, proved by their truth tables
set hold_none [existing_function {start_hold_q[0] start_hold_q[1] start_hold_q[2] start_hold_q[3]} \
  {!($r0 || $r1 || $r2 || $r3)} $decode_point]
set banks_quiet [existing_function {busy_q[0] busy_q[1] busy_q[2] busy_q[3]} {!($r0 || $r1 || $r2 || $r3)} \
  $decode_point]
set bist_quiet [existing_function {bank_bist_running_q u_mbist.u_patch_mbist.select u_mbist.u_slot_mbist.select} \
  {!($r0 || $r1 || $r2)} $decode_point]

# the read data's bits 0 and 1 each pass through revision 2's gate ahead of the capture register: an AND with
# the inverted ID read for bit 0, an OR with the ID read for bit 1
proc capture_gate {bit kind} {
  set d [[register "u_control.u_bridge_clk.ack_rdata\[$bit\]"] findITerm D]
  set driver [[$d getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${kind}2x* [[[$driver getInst] getMaster] getName]]} {
    error "rev3: ack_rdata\[$bit\] has no $kind gate ahead of it"
  }
  return [$driver getInst]
}
set status_gate_0 [capture_gate 0 AND]
set status_gate_1 [capture_gate 1 OR]
set id_read_n [[$status_gate_0 findITerm B] getNet]
set access_sources [list [register_output u_control.u_bridge_clk.access]]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend access_sources [register_output "u_control.u_bridge_clk.access_index\[$bit\]"]
}
if {![function_matches $id_read_n $access_sources {!($r0 && !$r1 && !$r2 && !$r3 && !$r4)}]} {
  error "rev3: the bit 0 gate does not take the inverted ID read"
}
set id_read_inverter [[[[$status_gate_1 findITerm B] getNet] getFirstOutput] getInst]
if {![string match INV* [[$id_read_inverter getMaster] getName]]
    || [[$id_read_inverter findITerm A] getNet] ne $id_read_n} {
  error "rev3: the bit 1 gate does not take the ID read"
}

# the loads of clear_start that reach only the BIST registers or the allocation pointer's load: there the
# start stands in for the whole window, so that its inverted output is ANDed with the hold being over
set window_loads [loads_reaching $n_clear_start {u_control.u_regs.bist_* u_allocator.pointer_q* u_allocator.consumed_q*}]
if {[llength $window_loads] != 2} {
  error "rev3: [llength $window_loads] loads of clear_start reach the BIST and pointer registers alone, not 2"
}

# the window: a clear started or its hold running, while the banks and BIST are quiet
spare_gate clear_over and2 $decode_point {A n_clear_start B hold_none Y clear_over}
spare_gate busy_any nand2 $decode_point {A banks_quiet B bist_quiet Y busy_any}
spare_gate window nor2 $decode_point {A clear_over B busy_any Y window}

# a read of STATUS (index 2) in the window
spare_gate status_access nor2 $decode_point {A n_index(1) B n_access Y status_access}
spare_gate status_low and2 $decode_point {A n_index(0) B n_index(2) Y status_low}
spare_gate status_index_n nand2 $decode_point {A status_low B n_index(3) Y status_index_n}
spare_gate status_window_n nand2 $decode_point {A status_access B window Y status_window_n}
spare_gate status_read nor2 $decode_point {A status_index_n B status_window_n Y status_read}

# revision 2's inverter of the ID read becomes the inverter of the window read, so that it keeps a function and
# its net (still named for the ID read) carries the inverted window read
set status_read_n [[$id_read_inverter findITerm Y] getNet]
lappend ::moved_pins "[$id_read_inverter getName]/A from [$id_read_n getName] to [[rev3_net status_read] getName]"
move_pin [$id_read_inverter findITerm A] [rev3_net status_read]
spare_gate clearing_bit nand2 $decode_point {A id_read_n B status_read_n Y clearing_bit}

# IDLE reads 0 and CLEARING 1: bit 0's gate takes the inverted window read in place of the inverted ID read,
# since ID's bit 0 is 1 again, and bit 1's gate takes the ID read or the window read
foreach {gate net} [list $status_gate_0 status_read_n $status_gate_1 clearing_bit] {
  lappend ::moved_pins "[$gate getName]/B from [[[$gate findITerm B] getNet] getName] to [[rev3_net $net] getName]"
  move_pin [$gate findITerm B] [rev3_net $net]
}

# neither a BIST start nor a pointer write is taken in the window
foreach iterm $window_loads {
  lappend ::moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$n_clear_start getName] to\
    [[rev3_net clear_over] getName]"
  move_pin $iterm [rev3_net clear_over]
}

report_rev3 $reports/${stage}_edit.rpt
report_start_cells $start_cells $reports/${stage}_moved.rpt

# only the nets whose pins changed lose their wires
set count 0
dict for {name net} $::changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
puts "rev3: $count nets routed again"
set ::eco_cells $::used_spares
write_changed $::env(STAGE_OUT)_changed.txt
global_connect
tee -file $reports/${stage}_route.rpt [list global_route -end_incremental -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/${stage}_congestion.rpt -verbose]
save_stage
write_verilog $::env(STAGE_OUT).v
