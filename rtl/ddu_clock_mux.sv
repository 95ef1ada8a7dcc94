module ddu_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  // a plain mux is enough, because test_mode only changes between modes
  assign clk = test_mode ? clk_test : clk_functional;

endmodule
