module ddu_bank_entry
  import ddu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // key and committed meta, loaded at every compare that picks this free entry
  input  logic                   preload,
  input  logic [KEY_BITS-1:0]    preload_key,
  input  logic [LEN_BITS-1:0]    preload_len,
  input  logic [SET_BITS-1:0]    preload_set,
  input  logic [META_BITS-1:0]   preload_meta,
  input  logic [WAYS-1:0]        preload_good,
  input  logic                   reserved,

  input  logic                   allocate,
  input  logic [WAY_BITS-1:0]    allocate_way,

  input  logic                   grant,
  input  logic [HANDLE_BITS-1:0] grant_handle,
  input  logic                   grant_refused,
  input  logic [WNUM_BITS-1:0]   grant_wnum,

  input  logic                   write_valid,
  input  logic [SET_BITS-1:0]    write_set,
  input  logic [META_BITS-1:0]   write_word,
  input  logic [WAYS-1:0]        write_good,
  input  logic                   written,
  input  logic                   sent,
  input  logic                   held,

  output logic                   live,
  output logic                   pending,
  output logic                   granted,
  output logic                   release_now,
  output logic [KEY_BITS-1:0]    key,
  output logic [LEN_BITS-1:0]    len,
  output logic [SET_BITS-1:0]    set,
  output logic [WAY_BITS-1:0]    way,
  output logic [META_BITS-1:0]   base,
  output logic [WAYS-1:0]        good,
  output logic [HANDLE_BITS-1:0] handle,
  output logic [WNUM_BITS-1:0]   wnum
);

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    GRANTED = 2'd1,
    WRITTEN = 2'd2,
    REFUSED = 2'd3
  } state_t;

  state_t state;
  logic   queued;
  logic   snoop;
  logic   static_clock;
  logic   base_clock;
  logic   grant_clock;

  assign pending     = live & ((state == WAITING) | (state == GRANTED));
  assign granted     = state != WAITING;
  assign release_now = live & ((state == WRITTEN) | (state == REFUSED)) & !queued & !held;

  // every meta write to the set reaches a pending or reserved entry, its own write included
  assign snoop = write_valid & (set == write_set) & (pending | reserved);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live   <= 1'b0;
      state  <= WAITING;
      queued <= 1'b0;
    end else begin
      if (allocate) begin
        live   <= 1'b1;
        state  <= WAITING;
        queued <= 1'b0;
      end else if (release_now) begin
        live <= 1'b0;
      end
      if (grant) begin
        state  <= grant_refused ? REFUSED : GRANTED;
        queued <= !grant_refused;
      end
      if (written) begin
        state <= WRITTEN;
      end
      if (sent) begin
        queued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      way <= allocate_way;
    end
  end

  // key, length and set
  ddu_clock_gate u_static_gate (
    .clk     (clk),
    .enable  (preload),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (static_clock)
  );

  always_ff @(posedge static_clock) begin
    key <= preload_key;
    len <= preload_len;
    set <= preload_set;
  end

  // base meta word and the good bits of its ways
  ddu_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (preload | snoop),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base <= preload ? preload_meta : write_word;
    good <= preload ? preload_good : write_good;
  end

  // handle and write number
  ddu_clock_gate u_grant_gate (
    .clk     (clk),
    .enable  (grant),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    handle <= grant_handle;
    wnum   <= grant_wnum;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(allocate && live));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(preload && (live || reserved)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(grant && !(live && (state == WAITING))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(written && !(live && (state == GRANTED))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sent && !(live && queued)));

endmodule
