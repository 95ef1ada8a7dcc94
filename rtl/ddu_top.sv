module ddu_top
  import ddu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     fld_valid,
  output logic                     fld_ready,
  input  logic [FIELD_BITS-1:0]    fld_data,
  output logic                     pat_valid,
  input  logic                     pat_ready,
  output logic [PATCH_BITS-1:0]    pat_data,
  input  logic [PAYLOAD_BITS-1:0]  pay_in,
  output logic [PAYLOAD_BITS-1:0]  pay_out,
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [AXI_ID_BITS-1:0]   m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic                     m_axi_awlock,
  output logic [3:0]               m_axi_awcache,
  output logic [2:0]               m_axi_awprot,
  output logic [3:0]               m_axi_awqos,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [AXI_DATA_BITS-1:0] m_axi_wdata,
  output logic [AXI_STRB_BITS-1:0] m_axi_wstrb,
  output logic                     m_axi_wlast,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [AXI_ID_BITS-1:0]   m_axi_bid,
  input  logic [1:0]               m_axi_bresp,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_PORTS-1:0]    scan_in,
  output logic [SCAN_PORTS-1:0]    scan_out
);

  localparam int WRITE_BITS = KEY_BITS + LEN_BITS + HANDLE_BITS;
  localparam int SLOT_ENTRY = SLOT_BITS + BANK_BITS + 1;

  // control
  logic                   clk_rst_n;
  logic                   cfg_enable;
  logic [47:12]           cfg_arena_base;
  logic [HANDLE_BITS-1:0] cfg_arena_limit;
  logic                   clear_start;
  logic                   bist_start;
  logic                   accept_hold;
  logic                   dp_idle;
  logic                   quiet_now;
  logic                   quiet_q;
  logic                   dp_clearing;
  logic                   bist_busy;
  logic                   bist_done;
  logic [ALL_RAMS-1:0]    bist_fail;
  logic                   ev_field;
  logic                   ev_hit;
  logic                   ev_insert;
  logic                   ev_null;
  logic                   ev_bad_length;
  logic [4:0]             ev_parity_errors;
  logic                   write_error;
  logic [HANDLE_BITS-1:0] error_handle;
  logic [HANDLE_BITS-1:0] alloc_ptr;

  // bank ports
  logic [BANKS-1:0]                    dsp_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]      dsp_key;
  logic [BANKS-1:0][LEN_BITS-1:0]      dsp_len;
  logic [BANKS-1:0][SET_BITS-1:0]      dsp_set;
  logic [BANKS-1:0]                    dsp_credit;
  logic [BANKS-1:0]                    res_valid;
  logic [BANKS-1:0][HANDLE_BITS-1:0]   res_handle;
  logic [BANKS-1:0]                    res_inserted;
  logic [BANKS-1:0][WNUM_BITS-1:0]     res_wnum;
  logic [BANKS-1:0]                    res_credit;
  logic [BANKS-1:0]                    alc_req;
  logic [BANKS-1:0]                    alc_two;
  logic [BANKS-1:0]                    alc_gnt;
  logic [BANKS-1:0][HANDLE_BITS-1:0]   alc_handle;
  logic [BANKS-1:0]                    wrq_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]      wrq_key;
  logic [BANKS-1:0][LEN_BITS-1:0]      wrq_len;
  logic [BANKS-1:0][HANDLE_BITS-1:0]   wrq_handle;
  logic [BANKS-1:0]                    wrq_credit;
  logic [BANKS-1:0]                    bank_busy;
  logic [BANKS-1:0]                    bank_idle;
  logic [BANKS-1:0]                    bank_bist_done;
  logic [BANKS-1:0][BANK_RAMS-1:0]     bank_bist_fail;
  logic [BANKS-1:0][2:0]               bank_parity_errors;
  logic [BANKS-1:0][BANK_CHAINS-1:0]   bank_scan_out;

  // field pipeline
  logic                   accept_enable;
  logic                   advance;
  logic                   patch_sent;
  logic                   nothing_in_flight;
  logic                   stage_valid;
  logic [KEY_BITS-1:0]    stage_key;
  logic [LEN_BITS-1:0]    stage_len;
  logic [SLOT_BITS-1:0]   stage_slot;
  logic                   hash_valid;
  logic [KEY_BITS-1:0]    hash_key;
  logic [LEN_BITS-1:0]    hash_len;
  logic [SLOT_BITS-1:0]   hash_slot;
  logic                   hash_bad;
  logic [BANK_BITS-1:0]   hash_bank;
  logic [SET_BITS-1:0]    hash_set;
  logic                   credits_home;

  // slot FIFO and patch queue
  logic                   slot_push;
  logic [SLOT_ENTRY-1:0]  slot_push_entry;
  logic                   slot_ready;
  logic                   slot_valid;
  logic [SLOT_ENTRY-1:0]  slot_entry;
  logic                   slot_pop;
  logic                   slot_empty;
  logic                   slot_ce;
  logic                   slot_we;
  logic [5:0]             slot_addr;
  logic [255:0]           slot_wdata;
  logic [255:0]           slot_rdata;
  logic                   results_empty;
  logic                   merge_valid;
  logic [PATCH_BITS-1:0]  merge_patch;
  logic [BANK_BITS-1:0]   merge_bank;
  logic [WNUM_BITS-1:0]   merge_wnum;
  logic                   queue_room;
  logic                   queue_empty;
  logic                   patch_wen;
  logic [6:0]             patch_waddr;
  logic [PATCH_BITS-1:0]  patch_wdata;
  logic                   patch_ren;
  logic [6:0]             patch_raddr;
  logic [PATCH_BITS-1:0]  patch_rdata;

  // memory BIST of the top's two macros
  logic                   mbist_busy;
  logic                   mbist_done;
  logic [TOP_RAMS-1:0]    mbist_fail;
  logic                   slot_bist_select;
  logic                   slot_bist_ce;
  logic                   slot_bist_we;
  logic [5:0]             slot_bist_addr;
  logic [255:0]           slot_bist_wdata;
  logic                   patch_bist_select;
  logic                   patch_bist_ce;
  logic                   patch_bist_we;
  logic [6:0]             patch_bist_addr;
  logic [PATCH_BITS-1:0]  patch_bist_wdata;

  // allocator and writes
  logic                                 allocator_idle;
  logic [BANKS-1:0]                     granted;
  logic [BANKS-1:0]                     notice_valid;
  logic [BANKS:0]                       chain_permit;
  logic [BANKS:0][BANK_BITS-1:0]        chain_target;
  logic [BANKS:0]                       chain_valid;
  logic [BANKS:0][WRITE_BITS-1:0]       chain_write;
  logic [BANKS-1:0]                     node_idle;
  logic [BANKS-1:0][WNUM_BITS-1:0]      okay_count;
  logic                                 engine_idle;

  // status
  logic [BANKS-1:0]       busy_q;
  logic [BANKS-1:0]       bank_idle_q;
  logic [BANKS-1:0]       bist_done_q;
  logic [BANKS-1:0][2:0]  parity_q;
  logic [4:0]             parity_sum_q;
  logic [3:0]             start_hold_q;
  logic                   bank_bist_running_q;
  logic                   bank_bist_seen_low_q;
  logic                   idle_q;

  ddu_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_rst_n        (clk_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_arena_base   (cfg_arena_base),
    .cfg_arena_limit  (cfg_arena_limit),
    .clear_start      (clear_start),
    .bist_start       (bist_start),
    .accept_hold      (accept_hold),
    .dp_idle          (dp_idle),
    .dp_quiet         (quiet_q),
    .dp_clearing      (dp_clearing),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .ev_field         (ev_field),
    .ev_hit           (ev_hit),
    .ev_insert        (ev_insert),
    .ev_null          (ev_null),
    .ev_bad_length    (ev_bad_length),
    .ev_parity_errors (ev_parity_errors),
    .write_error      (write_error),
    .error_handle     (error_handle),
    .alloc_ptr        (alloc_ptr)
  );

  // field stream: input register, hash, dispatch
  ddu_ingest u_ingest (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .fld_valid         (fld_valid),
    .fld_data          (fld_data),
    .fld_ready         (fld_ready),
    .accept_enable     (accept_enable),
    .advance           (advance),
    .patch_sent        (patch_sent),
    .stage_valid       (stage_valid),
    .stage_key         (stage_key),
    .stage_len         (stage_len),
    .stage_slot        (stage_slot),
    .field_accepted    (ev_field),
    .nothing_in_flight (nothing_in_flight)
  );

  ddu_hash u_hash (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (stage_valid),
    .in_key    (stage_key),
    .in_len    (stage_len),
    .in_slot   (stage_slot),
    .out_valid (hash_valid),
    .out_key   (hash_key),
    .out_len   (hash_len),
    .out_slot  (hash_slot),
    .out_bad   (hash_bad),
    .out_bank  (hash_bank),
    .out_set   (hash_set)
  );

  ddu_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .in_valid     (hash_valid),
    .in_key       (hash_key),
    .in_len       (hash_len),
    .in_slot      (hash_slot),
    .in_bad       (hash_bad),
    .in_bank      (hash_bank),
    .in_set       (hash_set),
    .advance      (advance),
    .slot_ready   (slot_ready),
    .slot_push    (slot_push),
    .slot_entry   (slot_push_entry),
    .dsp_credit   (dsp_credit),
    .dsp_valid    (dsp_valid),
    .dsp_key      (dsp_key),
    .dsp_len      (dsp_len),
    .dsp_set      (dsp_set),
    .credits_home (credits_home)
  );

  // slot FIFO
  ddu_slot_fifo u_slot_fifo (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .push       (slot_push),
    .push_entry (slot_push_entry),
    .ready      (slot_ready),
    .head_valid (slot_valid),
    .head_entry (slot_entry),
    .pop        (slot_pop),
    .empty      (slot_empty),
    .ram_ce     (slot_ce),
    .ram_we     (slot_we),
    .ram_addr   (slot_addr),
    .ram_wdata  (slot_wdata),
    .ram_rdata  (slot_rdata)
  );

  ddu_sram_64x256 u_slot_ram (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .bist_sel   (slot_bist_select),
    .func_ce    (slot_ce),
    .func_we    (slot_we),
    .func_addr  (slot_addr),
    .func_wdata (slot_wdata),
    .bist_ce    (slot_bist_ce),
    .bist_we    (slot_bist_we),
    .bist_addr  (slot_bist_addr),
    .bist_wdata (slot_bist_wdata),
    .rdata      (slot_rdata)
  );

  // the four banks
  ddu_bank u_bank0 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .dsp_valid         (dsp_valid[0]),
    .dsp_key           (dsp_key[0]),
    .dsp_len           (dsp_len[0]),
    .dsp_set           (dsp_set[0]),
    .dsp_credit        (dsp_credit[0]),
    .res_valid         (res_valid[0]),
    .res_handle        (res_handle[0]),
    .res_inserted      (res_inserted[0]),
    .res_wnum          (res_wnum[0]),
    .res_credit        (res_credit[0]),
    .alc_req           (alc_req[0]),
    .alc_two           (alc_two[0]),
    .alc_gnt           (alc_gnt[0]),
    .alc_handle        (alc_handle[0]),
    .wrq_valid         (wrq_valid[0]),
    .wrq_key           (wrq_key[0]),
    .wrq_len           (wrq_len[0]),
    .wrq_handle        (wrq_handle[0]),
    .wrq_credit        (wrq_credit[0]),
    .ctl_clear         (clear_start),
    .ctl_bist_start    (bist_start),
    .ctl_busy          (bank_busy[0]),
    .ctl_idle          (bank_idle[0]),
    .ctl_bist_done     (bank_bist_done[0]),
    .ctl_bist_fail     (bank_bist_fail[0]),
    .ctl_parity_errors (bank_parity_errors[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*0+7:4*0+4]),
    .scan_out          (bank_scan_out[0])
  );

  ddu_bank u_bank1 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .dsp_valid         (dsp_valid[1]),
    .dsp_key           (dsp_key[1]),
    .dsp_len           (dsp_len[1]),
    .dsp_set           (dsp_set[1]),
    .dsp_credit        (dsp_credit[1]),
    .res_valid         (res_valid[1]),
    .res_handle        (res_handle[1]),
    .res_inserted      (res_inserted[1]),
    .res_wnum          (res_wnum[1]),
    .res_credit        (res_credit[1]),
    .alc_req           (alc_req[1]),
    .alc_two           (alc_two[1]),
    .alc_gnt           (alc_gnt[1]),
    .alc_handle        (alc_handle[1]),
    .wrq_valid         (wrq_valid[1]),
    .wrq_key           (wrq_key[1]),
    .wrq_len           (wrq_len[1]),
    .wrq_handle        (wrq_handle[1]),
    .wrq_credit        (wrq_credit[1]),
    .ctl_clear         (clear_start),
    .ctl_bist_start    (bist_start),
    .ctl_busy          (bank_busy[1]),
    .ctl_idle          (bank_idle[1]),
    .ctl_bist_done     (bank_bist_done[1]),
    .ctl_bist_fail     (bank_bist_fail[1]),
    .ctl_parity_errors (bank_parity_errors[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*1+7:4*1+4]),
    .scan_out          (bank_scan_out[1])
  );

  ddu_bank u_bank2 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .dsp_valid         (dsp_valid[2]),
    .dsp_key           (dsp_key[2]),
    .dsp_len           (dsp_len[2]),
    .dsp_set           (dsp_set[2]),
    .dsp_credit        (dsp_credit[2]),
    .res_valid         (res_valid[2]),
    .res_handle        (res_handle[2]),
    .res_inserted      (res_inserted[2]),
    .res_wnum          (res_wnum[2]),
    .res_credit        (res_credit[2]),
    .alc_req           (alc_req[2]),
    .alc_two           (alc_two[2]),
    .alc_gnt           (alc_gnt[2]),
    .alc_handle        (alc_handle[2]),
    .wrq_valid         (wrq_valid[2]),
    .wrq_key           (wrq_key[2]),
    .wrq_len           (wrq_len[2]),
    .wrq_handle        (wrq_handle[2]),
    .wrq_credit        (wrq_credit[2]),
    .ctl_clear         (clear_start),
    .ctl_bist_start    (bist_start),
    .ctl_busy          (bank_busy[2]),
    .ctl_idle          (bank_idle[2]),
    .ctl_bist_done     (bank_bist_done[2]),
    .ctl_bist_fail     (bank_bist_fail[2]),
    .ctl_parity_errors (bank_parity_errors[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*2+7:4*2+4]),
    .scan_out          (bank_scan_out[2])
  );

  ddu_bank u_bank3 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .dsp_valid         (dsp_valid[3]),
    .dsp_key           (dsp_key[3]),
    .dsp_len           (dsp_len[3]),
    .dsp_set           (dsp_set[3]),
    .dsp_credit        (dsp_credit[3]),
    .res_valid         (res_valid[3]),
    .res_handle        (res_handle[3]),
    .res_inserted      (res_inserted[3]),
    .res_wnum          (res_wnum[3]),
    .res_credit        (res_credit[3]),
    .alc_req           (alc_req[3]),
    .alc_two           (alc_two[3]),
    .alc_gnt           (alc_gnt[3]),
    .alc_handle        (alc_handle[3]),
    .wrq_valid         (wrq_valid[3]),
    .wrq_key           (wrq_key[3]),
    .wrq_len           (wrq_len[3]),
    .wrq_handle        (wrq_handle[3]),
    .wrq_credit        (wrq_credit[3]),
    .ctl_clear         (clear_start),
    .ctl_bist_start    (bist_start),
    .ctl_busy          (bank_busy[3]),
    .ctl_idle          (bank_idle[3]),
    .ctl_bist_done     (bank_bist_done[3]),
    .ctl_bist_fail     (bank_bist_fail[3]),
    .ctl_parity_errors (bank_parity_errors[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*3+7:4*3+4]),
    .scan_out          (bank_scan_out[3])
  );
  // results, patch queue
  ddu_reassembler u_reassembler (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_handle    (res_handle),
    .res_inserted  (res_inserted),
    .res_wnum      (res_wnum),
    .res_credit    (res_credit),
    .slot_valid    (slot_valid),
    .slot_entry    (slot_entry),
    .slot_pop      (slot_pop),
    .queue_room    (queue_room),
    .merge_valid   (merge_valid),
    .merge_patch   (merge_patch),
    .merge_bank    (merge_bank),
    .merge_wnum    (merge_wnum),
    .ev_hit        (ev_hit),
    .ev_insert     (ev_insert),
    .ev_null       (ev_null),
    .ev_bad_length (ev_bad_length),
    .results_empty (results_empty)
  );

  ddu_patch_queue u_patch_queue (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid),
    .in_patch   (merge_patch),
    .in_bank    (merge_bank),
    .in_wnum    (merge_wnum),
    .room       (queue_room),
    .okay_count (okay_count),
    .pat_valid  (pat_valid),
    .pat_data   (pat_data),
    .pat_ready  (pat_ready),
    .patch_sent (patch_sent),
    .empty      (queue_empty),
    .ram_wen    (patch_wen),
    .ram_waddr  (patch_waddr),
    .ram_wdata  (patch_wdata),
    .ram_ren    (patch_ren),
    .ram_raddr  (patch_raddr),
    .ram_rdata  (patch_rdata)
  );

  ddu_rf_128x64 u_patch_ram (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .bist_sel   (patch_bist_select),
    .func_wen   (patch_wen),
    .func_waddr (patch_waddr),
    .func_wdata (patch_wdata),
    .func_ren   (patch_ren),
    .func_raddr (patch_raddr),
    .bist_ce    (patch_bist_ce),
    .bist_we    (patch_bist_we),
    .bist_addr  (patch_bist_addr),
    .bist_wdata (patch_bist_wdata),
    .rdata      (patch_rdata)
  );

  ddu_top_mbist u_mbist (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .start        (bist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .slot_select  (slot_bist_select),
    .slot_ce      (slot_bist_ce),
    .slot_we      (slot_bist_we),
    .slot_addr    (slot_bist_addr),
    .slot_wdata   (slot_bist_wdata),
    .slot_rdata   (slot_rdata),
    .patch_select (patch_bist_select),
    .patch_ce     (patch_bist_ce),
    .patch_we     (patch_bist_we),
    .patch_addr   (patch_bist_addr),
    .patch_wdata  (patch_bist_wdata),
    .patch_rdata  (patch_rdata)
  );

  // allocator, write buffers on the chain, AXI engine
  ddu_allocator u_allocator (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear       (clear_start || bist_start),
    .arena_limit (cfg_arena_limit),
    .alc_req     (alc_req),
    .alc_two     (alc_two),
    .alc_gnt     (alc_gnt),
    .alc_handle  (alc_handle),
    .granted     (granted),
    .alloc_ptr   (alloc_ptr),
    .idle        (allocator_idle)
  );

  // the chain runs from the engine past bank 0 to bank 3 and back to the engine
  for (genvar k = 0; k < BANKS; k++) begin : g_chain
    ddu_axi_node #(
      .BANK (k)
    ) u_axi_node (
      .clk              (clk),
      .rst_n            (clk_rst_n),
      .scan_en          (scan_en),
      .wrq_valid        (wrq_valid[k]),
      .wrq_key          (wrq_key[k]),
      .wrq_len          (wrq_len[k]),
      .wrq_handle       (wrq_handle[k]),
      .wrq_credit       (wrq_credit[k]),
      .notice_valid     (notice_valid[k]),
      .chain_in_permit  (chain_permit[k]),
      .chain_in_target  (chain_target[k]),
      .chain_in_valid   (chain_valid[k]),
      .chain_in_write   (chain_write[k]),
      .chain_out_permit (chain_permit[k+1]),
      .chain_out_target (chain_target[k+1]),
      .chain_out_valid  (chain_valid[k+1]),
      .chain_out_write  (chain_write[k+1]),
      .idle             (node_idle[k])
    );
  end

  assign chain_valid[0] = 1'b0;
  assign chain_write[0] = '0;

  ddu_axi_engine u_axi_engine (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .arena_base      (cfg_arena_base),
    .granted         (granted),
    .notice_valid    (notice_valid),
    .chain_permit    (chain_permit[0]),
    .chain_target    (chain_target[0]),
    .chain_in_permit (chain_permit[BANKS]),
    .chain_in_target (chain_target[BANKS]),
    .chain_in_valid  (chain_valid[BANKS]),
    .chain_in_write  (chain_write[BANKS]),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bresp     (m_axi_bresp),
    .okay_count      (okay_count),
    .write_error     (write_error),
    .error_handle    (error_handle),
    .idle            (engine_idle)
  );

  assign m_axi_awid    = '0;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'd3;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;
  assign m_axi_wlast   = 1'b1;

  // payload bus
  ddu_payload_pipe u_payload (
    .clk     (clk),
    .pay_in  (pay_in),
    .pay_out (pay_out)
  );

  // bank status, registered in the band
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      busy_q       <= '1;
      bank_idle_q  <= '0;
      bist_done_q  <= '0;
      parity_q     <= '0;
      parity_sum_q <= '0;
    end else begin
      busy_q       <= bank_busy;
      bank_idle_q  <= bank_idle;
      bist_done_q  <= bank_bist_done;
      parity_q     <= bank_parity_errors;
      parity_sum_q <= 5'(parity_q[0]) + 5'(parity_q[1]) + 5'(parity_q[2]) + 5'(parity_q[3]);
    end
  end

  // fields wait 16 cycles after a clear or BIST start, until the banks show busy
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      start_hold_q <= '1;
    end else if (clear_start || bist_start) begin
      start_hold_q <= '1;
    end else if (start_hold_q != '0) begin
      start_hold_q <= start_hold_q - 4'd1;
    end
  end

  // bank BIST runs from the start until every bank's done has fallen and risen again
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      bank_bist_running_q  <= 1'b0;
      bank_bist_seen_low_q <= 1'b0;
    end else if (bist_start) begin
      bank_bist_running_q  <= 1'b1;
      bank_bist_seen_low_q <= 1'b0;
    end else if (bank_bist_running_q) begin
      if (!(&bist_done_q)) begin
        bank_bist_seen_low_q <= 1'b1;
      end else if (bank_bist_seen_low_q) begin
        bank_bist_running_q <= 1'b0;
      end
    end
  end

  assign bist_busy   = bank_bist_running_q || mbist_busy;
  assign bist_done   = (&bist_done_q) && mbist_done && !bank_bist_running_q;
  assign dp_clearing = (|busy_q) && !bist_busy;

  for (genvar k = 0; k < BANKS; k++) begin : g_fail
    assign bist_fail[BANK_RAMS*k +: BANK_RAMS] = bank_bist_fail[k];
  end

  assign bist_fail[ALL_RAMS-1 -: TOP_RAMS] = mbist_fail;
  assign ev_parity_errors = parity_sum_q;

  // accepting fields
  assign accept_enable = cfg_enable && !accept_hold && !(|busy_q) && !bist_busy && !write_error
                      && (start_hold_q == '0);

  // quiet when nothing is held anywhere, idle when no field can be taken at this edge either
  assign quiet_now = nothing_in_flight && credits_home && slot_empty && results_empty
                  && queue_empty && allocator_idle && (&node_idle) && engine_idle && (&bank_idle_q);

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      idle_q  <= 1'b0;
      quiet_q <= 1'b0;
    end else begin
      idle_q  <= !fld_ready && quiet_now;
      quiet_q <= quiet_now;
    end
  end

  assign dp_idle = idle_q && !fld_ready;

  // the top's own chains are stitched after placement, and the banks' chains leave through their ports
  assign scan_out = {bank_scan_out, {TOP_CHAINS{1'b0}}};

endmodule
