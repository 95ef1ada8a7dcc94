module tiny(clk, a, y, spare);
  input clk;
  input a;
  output y;
  output spare;
  wire _1_;
  wire _3_;
  INVx1_ASAP7_75t_R _2_ (
    .Y(_1_),
    .A(a)
  );
  DFFHQNx1_ASAP7_75t_R \u_stage.r_q$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(y)
  );
  TIELOx1_ASAP7_75t_R _4_ (
    .L(_3_)
  );
  BUFx2_ASAP7_75t_R _5_ (
    .Y(spare),
    .A(_3_)
  );
endmodule
