module ddu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  // the clock runs during reset so that gated registers see their synchronous reset
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
