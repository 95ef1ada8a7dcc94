module ddu_hash_csa #(
  parameter int ROWS_IN = 3
) (
  input  logic [ROWS_IN-1:0][31:0]                     rows_in,
  output logic [2*(ROWS_IN/3)+ROWS_IN%3-1:0][31:0]     rows_out
);

  localparam int GROUPS = ROWS_IN / 3;

  // 3:2 compressors, carries moved up one place and cut at bit 31
  for (genvar g = 0; g < GROUPS; g++) begin : g_compressor
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [30:0] majority;

    assign a        = rows_in[3*g];
    assign b        = rows_in[3*g+1];
    assign c        = rows_in[3*g+2];
    assign majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);

    assign rows_out[2*g]   = a ^ b ^ c;
    assign rows_out[2*g+1] = {majority, 1'b0};
  end

  for (genvar r = 0; r < ROWS_IN % 3; r++) begin : g_pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule
