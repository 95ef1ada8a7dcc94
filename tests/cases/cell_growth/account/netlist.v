module tiny(clk, scan_en, si, a, y);
  input clk;
  input scan_en;
  input si;
  input a;
  output y;
  wire _1_;
  wire q1;
  INVx1_ASAP7_75t_R _2_ (
    .Y(_1_),
    .A(a)
  );
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (
    .CLK(clk),
    .D(q1),
    .QN(y)
  );
  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(y)
  );
  tiny_block u_block (
    .din(q1)
  );
endmodule
