module ddu_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  logic functional_mode;

  // kit cells, because synthesis turns a plain mux into a form with a consensus term that passes both clocks
  // whatever test_mode holds, and case analysis on test_mode must cut the unselected clock
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_functional),
    .B2 (functional_mode),
    .Y  (clk)
  );

endmodule
