module ddu_bank (clk,
    bist_active,
    bist_data,
    scan_en,
    scan_in,
    q);
 input clk;
 input bist_active;
 input bist_data;
 input scan_en;
 input scan_in;
 output [2:0] q;

 wire _000_;
 wire _001_;
 wire _002_;
 wire net1;
 wire net2;

 fakeram_256x128 \u_key0.u_macro  (.rd_out({_002_,
    _001_,
    _000_}),
    .clk(clk));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(_000_),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_key0.rdata[0]$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(q[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_key0.rdata[1]$_DFF_P_  (.CLK(clk),
    .D(_001_),
    .QN(q[1]),
    .SE(scan_en),
    .SI(q[0]));
 AO22x1_ASAP7_75t_R _100_ (.A1(bist_active),
    .A2(bist_data),
    .B1(_002_),
    .B2(scan_en),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_key0.rdata[2]$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(q[2]),
    .SE(scan_en),
    .SI(_001_));
endmodule
