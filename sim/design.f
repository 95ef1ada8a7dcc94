rtl/ddu_pkg.sv
rtl/ddu_allocator.sv
rtl/ddu_apb_slave.sv
rtl/ddu_axi_engine.sv
rtl/ddu_axi_node.sv
rtl/ddu_bank.sv
rtl/ddu_bank_entry.sv
rtl/ddu_bank_fifo.sv
rtl/ddu_bank_index_fifo.sv
rtl/ddu_bank_results.sv
rtl/ddu_bank_victim.sv
rtl/ddu_bank_way_compare.sv
rtl/ddu_bridge_clk.sv
rtl/ddu_bridge_pclk.sv
rtl/ddu_clock_gate.sv
rtl/ddu_clock_mux.sv
rtl/ddu_control.sv
rtl/ddu_dispatch.sv
rtl/ddu_hash.sv
rtl/ddu_hash_csa.sv
rtl/ddu_ingest.sv
rtl/ddu_mbist.sv
rtl/ddu_patch_queue.sv
rtl/ddu_payload_pipe.sv
rtl/ddu_reassembler.sv
rtl/ddu_regs.sv
rtl/ddu_reset_sync.sv
rtl/ddu_rf_128x64.sv
rtl/ddu_slot_fifo.sv
rtl/ddu_sram_256x128.sv
rtl/ddu_sram_64x256.sv
rtl/ddu_sync_bit.sv
rtl/ddu_top.sv
rtl/ddu_top_mbist.sv
sim/macros/ddu_ram_fault_pkg.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram_256x128.sv
sim/macros/fakeregfile_128x64.sv
