module tiny(clk, a, y);
  input clk;
  input a;
  output y;
  wire _1_;
  INVx1_ASAP7_75t_R _2_ (
    .Y(_1_),
    .A(a)
  );
  DFFHQNx1_ASAP7_75t_R \r_q$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(y)
  );
endmodule
