module ddu_dispatch
  import ddu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               in_valid,
  input  logic [KEY_BITS-1:0]                in_key,
  input  logic [LEN_BITS-1:0]                in_len,
  input  logic [SLOT_BITS-1:0]               in_slot,
  input  logic                               in_bad,
  input  logic [BANK_BITS-1:0]               in_bank,
  input  logic [SET_BITS-1:0]                in_set,
  output logic                               advance,
  input  logic                               slot_ready,
  output logic                               slot_push,
  output logic [SLOT_BITS+BANK_BITS:0]       slot_entry,
  input  logic [BANKS-1:0]                   dsp_credit,
  output logic [BANKS-1:0]                   dsp_valid,
  output logic [BANKS-1:0][KEY_BITS-1:0]     dsp_key,
  output logic [BANKS-1:0][LEN_BITS-1:0]     dsp_len,
  output logic [BANKS-1:0][SET_BITS-1:0]     dsp_set,
  output logic                               credits_home
);

  logic [BANKS-1:0][3:0] credit_q;
  logic [BANKS-1:0]      credit_return_q;
  logic [BANKS-1:0]      has_credit;
  logic [BANKS-1:0]      send;
  logic [BANKS-1:0]      dsp_valid_q;
  logic [BANKS-1:0]      home;
  logic                  go;

  // credits, one per free entry of the bank's input FIFO
  for (genvar k = 0; k < BANKS; k++) begin : g_credit
    assign has_credit[k] = credit_q[k] != '0;
    assign home[k]       = (credit_q[k] == 4'(BANK_FIFO_DEPTH)) && !credit_return_q[k];
  end

  assign go      = in_valid && slot_ready && (in_bad || has_credit[in_bank]);
  assign advance = !in_valid || go;

  for (genvar k = 0; k < BANKS; k++) begin : g_send
    assign send[k] = go && !in_bad && (in_bank == BANK_BITS'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        credit_q[k] <= 4'(BANK_FIFO_DEPTH);
      end
      credit_return_q <= '0;
      dsp_valid_q     <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        credit_q[k] <= credit_q[k] - {3'd0, send[k]} + {3'd0, credit_return_q[k]};
      end
      credit_return_q <= dsp_credit;
      dsp_valid_q     <= send;
    end
  end

  // dispatch registers, one set at each bank's edge
  for (genvar k = 0; k < BANKS; k++) begin : g_edge
    logic                edge_clk;
    logic [KEY_BITS-1:0] key_q;
    logic [LEN_BITS-1:0] len_q;
    logic [SET_BITS-1:0] set_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (send[k]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      key_q <= in_key;
      len_q <= in_len;
      set_q <= in_set;
    end

    assign dsp_key[k] = key_q;
    assign dsp_len[k] = len_q;
    assign dsp_set[k] = set_q;
  end

  // slot FIFO entry, in arrival order, bad lengths included
  assign slot_push  = go;
  assign slot_entry = {in_bad, in_bank, in_slot};

  assign dsp_valid    = dsp_valid_q;
  assign credits_home = &home;

endmodule
