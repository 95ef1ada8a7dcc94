module ddu_payload_pipe
  import ddu_pkg::*;
(
  input  logic                    clk,
  input  logic [PAYLOAD_BITS-1:0] pay_in,
  output logic [PAYLOAD_BITS-1:0] pay_out
);

  logic [PAYLOAD_BITS-1:0] pay_stage1;
  logic [PAYLOAD_BITS-1:0] pay_stage2;

  // no reset and no enable, so the bus runs on through either reset
  always_ff @(posedge clk) begin
    pay_stage1 <= pay_in;
  end

  always_ff @(posedge clk) begin
    pay_stage2 <= pay_stage1;
  end

  assign pay_out = pay_stage2;

endmodule
