module ddu_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_sel,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] rd_out;

  // input registers, with the BIST mux ahead of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= bist_sel ? bist_ce : func_ce;
      we_q <= bist_sel ? bist_we : func_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= bist_sel ? bist_addr : func_addr;
    wdata_q <= bist_sel ? bist_wdata : func_wdata;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // capture register, fed straight from the macro pins
  always_ff @(posedge clk) begin
    rdata <= rd_out;
  end

endmodule
