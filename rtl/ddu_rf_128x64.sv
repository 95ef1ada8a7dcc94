module ddu_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_sel,
  input  logic        func_wen,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [6:0]  func_raddr,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic        ren_q;
  logic [6:0]  waddr_q;
  logic [6:0]  raddr_q;
  logic [63:0] wdata_q;
  logic [63:0] rdata_out;

  // input registers, with the BIST mux ahead of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      wen_q <= bist_sel ? (bist_ce & bist_we) : func_wen;
      ren_q <= bist_sel ? (bist_ce & ~bist_we) : func_ren;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= bist_sel ? bist_addr : func_waddr;
    raddr_q <= bist_sel ? bist_addr : func_raddr;
    wdata_q <= bist_sel ? bist_wdata : func_wdata;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (rdata_out)
  );

  // capture register, fed straight from the macro pins
  always_ff @(posedge clk) begin
    rdata <= rdata_out;
  end

endmodule
