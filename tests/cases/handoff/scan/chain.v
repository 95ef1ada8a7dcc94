module ddu_bank (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first;
 wire second;
 wire buffered;
 wire third;

 SDFHx1_ASAP7_75t_R \entry_q[0]$_DFF_P_  (.CLK(clk),
    .D(scan_en),
    .QN(first),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R repeater (.A(first),
    .Y(buffered));
 SDFHx1_ASAP7_75t_R \entry_q[1]$_DFF_P_  (.CLK(clk),
    .D(scan_en),
    .QN(second),
    .SE(scan_en),
    .SI(buffered));
 SDFHx1_ASAP7_75t_R \entry_q[2]$_DFF_P_  (.CLK(clk),
    .D(scan_en),
    .QN(third),
    .SE(scan_en),
    .SI(second));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(third),
    .Y(scan_out[0]));
endmodule
