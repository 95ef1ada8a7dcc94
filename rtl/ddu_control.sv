module ddu_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         clk_rst_n,
  output logic         cfg_enable,
  output logic [47:12] cfg_arena_base,
  output logic [20:0]  cfg_arena_limit,
  output logic         clear_start,
  output logic         bist_start,
  output logic         accept_hold,
  input  logic         dp_idle,
  input  logic         dp_quiet,
  input  logic         dp_clearing,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [21:0]  bist_fail,
  input  logic         ev_field,
  input  logic         ev_hit,
  input  logic         ev_insert,
  input  logic         ev_null,
  input  logic         ev_bad_length,
  input  logic [4:0]   ev_parity_errors,
  input  logic         write_error,
  input  logic [20:0]  error_handle,
  input  logic [20:0]  alloc_ptr
);

  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_rst_immediate_n;

  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_wdata;
  logic        response;
  logic        response_error;
  logic [31:0] response_rdata;

  logic        req;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        clk_reset_state;
  logic        clk_reset_seen;

  logic        access;
  logic        access_write;
  logic [3:0]  access_index;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // the pclk registers shift on clk in scan test
  ddu_clock_mux u_apb_clock_mux (
    .clk_functional (pclk),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .clk            (apb_clk)
  );

  // resets
  ddu_reset_sync u_clk_reset_sync (
    .clk             (clk),
    .rst_async_n     (rst_n),
    .test_mode       (test_mode),
    .rst_n           (clk_rst_n),
    // no clk output needs the immediate form
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_immediate_n ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ddu_reset_sync u_apb_reset_sync (
    .clk             (apb_clk),
    .rst_async_n     (presetn),
    .test_mode       (test_mode),
    .rst_n           (apb_rst_n),
    .rst_immediate_n (apb_rst_immediate_n)
  );

  // pclk side
  ddu_apb_slave u_apb_slave (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .rst_immediate_n (apb_rst_immediate_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  ddu_bridge_pclk u_bridge_pclk (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .request        (request),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .req            (req),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .far_reset      (clk_reset_state),
    .far_reset_seen (clk_reset_seen)
  );

  // clk side; the command is held by the APB slave until the response
  ddu_bridge_clk u_bridge_clk (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .req          (req),
    .req_write    (request_write),
    .req_index    (request_index),
    .req_wdata    (request_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .reset_state  (clk_reset_state),
    .reset_seen   (clk_reset_seen),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  ddu_regs u_regs (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .access           (access),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_arena_base   (cfg_arena_base),
    .cfg_arena_limit  (cfg_arena_limit),
    .clear_start      (clear_start),
    .bist_start       (bist_start),
    .accept_hold      (accept_hold),
    .dp_idle          (dp_idle),
    .dp_quiet         (dp_quiet),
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

endmodule
