module ddu_top (clk,
    bist_sel,
    bist_data,
    scan_en,
    scan_in,
    slot_q,
    patch_q);
 input clk;
 input bist_sel;
 input bist_data;
 input scan_en;
 input scan_in;
 output [1:0] slot_q;
 output [1:0] patch_q;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire net1;
 wire net2;

 fakeram7_64x256 \u_slot_ram.u_macro  (.rd_out({_001_,
    _000_}),
    .clk(clk));
 fakeregfile_128x64 \u_patch_ram.u_macro  (.rdata_out({_003_,
    _002_}),
    .rclk(clk),
    .wclk(clk));
 HB1xp67_ASAP7_75t_R hold1 (.A(_000_),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_slot_ram.rdata[0]$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(slot_q[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_slot_ram.rdata[1]$_DFF_P_  (.CLK(clk),
    .D(_001_),
    .QN(slot_q[1]),
    .SE(scan_en),
    .SI(slot_q[0]));
 SDFHx1_ASAP7_75t_R \u_patch_ram.rdata[0]$_DFF_P_  (.CLK(clk),
    .D(_002_),
    .QN(patch_q[0]),
    .SE(scan_en),
    .SI(_003_));
 AO22x1_ASAP7_75t_R _200_ (.A1(bist_sel),
    .A2(bist_data),
    .B1(_003_),
    .B2(scan_en),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_patch_ram.rdata[1]$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(patch_q[1]),
    .SE(scan_en),
    .SI(patch_q[0]));
endmodule
