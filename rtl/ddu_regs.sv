module ddu_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         access_write,
  input  logic [3:0]   access_index,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,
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

  localparam logic [3:0] ID            = 4'h0;
  localparam logic [3:0] CTRL          = 4'h1;
  localparam logic [3:0] STATUS        = 4'h2;
  localparam logic [3:0] BIST_FAIL     = 4'h3;
  localparam logic [3:0] ARENA_BASE_LO = 4'h4;
  localparam logic [3:0] ARENA_BASE_HI = 4'h5;
  localparam logic [3:0] ARENA_LIMIT   = 4'h6;
  localparam logic [3:0] ALLOC_PTR     = 4'h7;
  localparam logic [3:0] ERROR_HANDLE  = 4'h8;
  localparam logic [3:0] FIELDS        = 4'h9;
  localparam logic [3:0] HITS          = 4'ha;
  localparam logic [3:0] INSERTS       = 4'hb;
  localparam logic [3:0] NULLS         = 4'hc;
  localparam logic [3:0] BAD_LENGTH    = 4'hd;
  localparam logic [3:0] PARITY_ERRORS = 4'he;
  localparam logic [3:0] BIST_CYCLES   = 4'hf;

  localparam logic [31:0] ID_VALUE = 32'h4444_5501;

  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic        write_base_low;
  logic        write_base_high;
  logic        write_limit;
  logic        clear_request;
  logic        bist_request;
  logic        bist_idle;
  logic        clear_idle;
  logic        clear_go;
  logic        config_clk;

  logic        clear_pending;
  logic [1:0]  clear_wait;
  logic        bist_running;
  logic        bist_done_stale;
  logic        bist_done_flag;
  logic        bist_refused;
  logic        write_error_flag;
  logic        parity_error_flag;
  logic [20:0] error_handle_held;
  logic [21:0] bist_fail_held;

  logic [31:0] fields;
  logic [31:0] hits;
  logic [31:0] inserts;
  logic [31:0] nulls;
  logic [31:0] bad_length;
  logic [31:0] parity_errors;
  logic [31:0] bist_cycles;

  assign write           = access && access_write;
  assign write_ctrl      = write && access_index == CTRL;
  assign write_status    = write && access_index == STATUS;
  assign write_base_low  = write && access_index == ARENA_BASE_LO;
  assign write_base_high = write && access_index == ARENA_BASE_HI;
  assign write_limit     = write && access_index == ARENA_LIMIT;
  assign clear_request   = write_ctrl && access_wdata[1];
  assign bist_request    = write_ctrl && access_wdata[2];

  // a start that also sets ENABLE is refused, so traffic cannot meet the march
  assign bist_idle  = !cfg_enable && !access_wdata[0] && dp_idle && !dp_clearing && !bist_busy && !bist_running
                      && !clear_pending && !clear_start;
  assign clear_idle = dp_idle && !dp_clearing && !bist_busy && !bist_running && !bist_start;

  // configuration, on a clock that runs only for register writes
  ddu_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (write),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_arena_base  <= '0;
      cfg_arena_limit <= 21'h1f_ffff;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= access_wdata[0];
      end
      if (write_base_low) begin
        cfg_arena_base[31:12] <= access_wdata[31:12];
      end
      if (write_base_high) begin
        cfg_arena_base[47:32] <= access_wdata[15:0];
      end
      if (write_limit) begin
        cfg_arena_limit <= access_wdata[20:0];
      end
    end
  end

  // table clear, held until the datapath is idle
  // the clear waits three cycles behind accept_hold, because dp_idle can lag a
  // field that was accepted just before accept_hold rose
  assign clear_go = clear_pending && clear_wait == 2'd3 && clear_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_wait    <= 2'd0;
      clear_start   <= 1'b0;
    end else begin
      clear_start <= clear_go;
      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if (clear_go) begin
        clear_pending <= 1'b0;
      end
      if (!clear_pending || clear_go) begin
        clear_wait <= 2'd0;
      end else if (clear_wait != 2'd3) begin
        clear_wait <= clear_wait + 2'd1;
      end
    end
  end

  assign accept_hold = clear_pending;

  // memory BIST: wait for done to fall after the start, then for its rise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start      <= 1'b0;
      bist_running    <= 1'b0;
      bist_done_stale <= 1'b0;
      bist_done_flag  <= 1'b0;
      bist_refused    <= 1'b0;
      bist_fail_held  <= '0;
      bist_cycles     <= '0;
    end else begin
      bist_start <= bist_request && bist_idle;
      if (bist_request && bist_idle) begin
        bist_running    <= 1'b1;
        bist_done_stale <= 1'b1;
        bist_done_flag  <= 1'b0;
        bist_fail_held  <= '0;
        bist_cycles     <= '0;
      end else if (bist_running) begin
        bist_cycles <= bist_cycles + 32'd1;
        if (!bist_done) begin
          bist_done_stale <= 1'b0;
        end else if (!bist_done_stale) begin
          bist_running   <= 1'b0;
          bist_done_flag <= 1'b1;
          bist_fail_held <= bist_fail;
        end
      end
      if (bist_request && !bist_idle) begin
        bist_refused <= 1'b1;
      end else if (write_status && access_wdata[4]) begin
        bist_refused <= 1'b0;
      end
    end
  end

  // sticky error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_flag  <= 1'b0;
      error_handle_held <= '0;
      parity_error_flag <= 1'b0;
    end else begin
      if (write_error && !write_error_flag) begin
        write_error_flag  <= 1'b1;
        error_handle_held <= error_handle;
      end
      if (ev_parity_errors != 5'd0) begin
        parity_error_flag <= 1'b1;
      end else if (write_status && access_wdata[6]) begin
        parity_error_flag <= 1'b0;
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields        <= '0;
      hits          <= '0;
      inserts       <= '0;
      nulls         <= '0;
      bad_length    <= '0;
      parity_errors <= '0;
    end else begin
      fields        <= fields + 32'(ev_field);
      hits          <= hits + 32'(ev_hit);
      inserts       <= inserts + 32'(ev_insert);
      nulls         <= nulls + 32'(ev_null);
      bad_length    <= bad_length + 32'(ev_bad_length);
      parity_errors <= parity_errors + 32'(ev_parity_errors);
    end
  end

  // read data
  always_comb begin
    case (access_index)
      ID:            access_rdata = ID_VALUE;
      CTRL:          access_rdata = {31'd0, cfg_enable};
      STATUS:        access_rdata = {25'd0, parity_error_flag, write_error_flag, bist_refused, bist_done_flag,
                                     bist_busy || bist_running, dp_clearing || clear_pending, dp_quiet};
      BIST_FAIL:     access_rdata = {10'd0, bist_fail_held};
      ARENA_BASE_LO: access_rdata = {cfg_arena_base[31:12], 12'd0};
      ARENA_BASE_HI: access_rdata = {16'd0, cfg_arena_base[47:32]};
      ARENA_LIMIT:   access_rdata = {11'd0, cfg_arena_limit};
      ALLOC_PTR:     access_rdata = {11'd0, alloc_ptr};
      ERROR_HANDLE:  access_rdata = {11'd0, error_handle_held};
      FIELDS:        access_rdata = fields;
      HITS:          access_rdata = hits;
      INSERTS:       access_rdata = inserts;
      NULLS:         access_rdata = nulls;
      BAD_LENGTH:    access_rdata = bad_length;
      PARITY_ERRORS: access_rdata = parity_errors;
      BIST_CYCLES:   access_rdata = bist_cycles;
    endcase
  end

endmodule
