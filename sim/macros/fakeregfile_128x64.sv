module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic [63:0] word;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read in the cycle of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      if (ddu_ram_fault_pkg::is_target($sformatf("%m")) && ddu_ram_fault_pkg::fault_bit < 64) begin
        word[ddu_ram_fault_pkg::fault_bit] = ddu_ram_fault_pkg::fault_value;
      end
      rdata_out <= word;
    end
  end

endmodule
