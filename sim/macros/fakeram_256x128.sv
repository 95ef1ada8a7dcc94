module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] word;

  // read-only cycles update the output; a write leaves it as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      word = mem[addr_in];
      if (ddu_ram_fault_pkg::is_target($sformatf("%m")) && ddu_ram_fault_pkg::fault_bit < 128) begin
        word[ddu_ram_fault_pkg::fault_bit] = ddu_ram_fault_pkg::fault_value;
      end
      rd_out <= word;
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in && (wd_in & ddu_ram_fault_pkg::zero_mask) != '0 &&
        ddu_ram_fault_pkg::in_scope($sformatf("%m"), ddu_ram_fault_pkg::zero_scope)) begin
      ddu_ram_fault_pkg::note_zero_write($sformatf("%m, address %0d, data %h", addr_in, wd_in));
    end
  end

endmodule
