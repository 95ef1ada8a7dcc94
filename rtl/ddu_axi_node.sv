module ddu_axi_node
  import ddu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     wrq_valid,
  input  logic [KEY_BITS-1:0]                      wrq_key,
  input  logic [LEN_BITS-1:0]                      wrq_len,
  input  logic [HANDLE_BITS-1:0]                   wrq_handle,
  output logic                                     wrq_credit,
  output logic                                     notice_valid,
  input  logic                                     chain_in_permit,
  input  logic [BANK_BITS-1:0]                     chain_in_target,
  input  logic                                     chain_in_valid,
  input  logic [KEY_BITS+LEN_BITS+HANDLE_BITS-1:0] chain_in_write,
  output logic                                     chain_out_permit,
  output logic [BANK_BITS-1:0]                     chain_out_target,
  output logic                                     chain_out_valid,
  output logic [KEY_BITS+LEN_BITS+HANDLE_BITS-1:0] chain_out_write,
  output logic                                     idle
);

  localparam int WRITE_BITS = KEY_BITS + LEN_BITS + HANDLE_BITS;
  localparam int INDEX_BITS = $clog2(WRITE_CREDITS);

  logic [WRITE_CREDITS-1:0][WRITE_BITS-1:0] entries;
  logic [INDEX_BITS:0]                      write_q;
  logic [INDEX_BITS:0]                      read_q;
  logic                                     nonempty;
  logic                                     fill;
  logic                                     credit_q;
  logic                                     notice_valid_q;
  logic                                     permit_q;
  logic [BANK_BITS-1:0]                     target_q;
  logic                                     valid_q;
  logic [WRITE_BITS-1:0]                    write_data_q;
  logic                                     chain_clk;

  // write buffer at the bank's edge, one entry per write credit
  for (genvar i = 0; i < WRITE_CREDITS; i++) begin : g_entry
    logic                  entry_clk;
    logic [WRITE_BITS-1:0] entry_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (wrq_valid && (write_q[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {wrq_key, wrq_len, wrq_handle};
    end

    assign entries[i] = entry_q;
  end

  assign nonempty = write_q != read_q;

  // a permit for this bank is filled with the oldest write
  assign fill = chain_in_permit && !chain_in_valid && (chain_in_target == BANK_BITS'(BANK)) && nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q        <= '0;
      read_q         <= '0;
      credit_q       <= 1'b0;
      notice_valid_q <= 1'b0;
      permit_q       <= 1'b0;
      valid_q        <= 1'b0;
    end else begin
      if (wrq_valid) begin
        write_q <= write_q + 1'b1;
      end
      if (fill) begin
        read_q <= read_q + 1'b1;
      end
      credit_q       <= fill;
      notice_valid_q <= wrq_valid;
      permit_q       <= chain_in_permit;
      valid_q        <= chain_in_valid || fill;
    end
  end

  always_ff @(posedge clk) begin
    target_q <= chain_in_target;
  end

  // chain register
  ddu_clock_gate u_chain_gate (
    .clk     (clk),
    .enable  (chain_in_valid || fill),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    write_data_q <= fill ? entries[read_q[INDEX_BITS-1:0]] : chain_in_write;
  end

  assign wrq_credit       = credit_q;
  assign notice_valid     = notice_valid_q;
  assign chain_out_permit = permit_q;
  assign chain_out_target = target_q;
  assign chain_out_valid  = valid_q;
  assign chain_out_write  = write_data_q;
  assign idle             = !nonempty && !notice_valid_q && !permit_q;

endmodule
