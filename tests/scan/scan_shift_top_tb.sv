`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int chains = 20;

  logic clk = 1'b0;
  wire [chains-1:0] scan_in;
  wire [chains-1:0] scan_out;

  always #5 clk = ~clk;

  // test_mode clocks the pclk registers from clk, so pclk stays low
  ddu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(1'b0),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fld_valid(1'b0),
    .fld_data(176'd0),
    .pat_ready(1'b0),
    .pay_in(528'd0),
    .m_axi_awready(1'b0),
    .m_axi_wready(1'b0),
    .m_axi_bvalid(1'b0),
    .m_axi_bid(4'd0),
    .m_axi_bresp(2'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .fld_ready(), .pat_valid(), .pat_data(), .pay_out(),
    .m_axi_awvalid(), .m_axi_awid(), .m_axi_awaddr(), .m_axi_awlen(), .m_axi_awsize(), .m_axi_awburst(),
    .m_axi_awlock(), .m_axi_awcache(), .m_axi_awprot(), .m_axi_awqos(),
    .m_axi_wvalid(), .m_axi_wdata(), .m_axi_wstrb(), .m_axi_wlast(), .m_axi_bready(),
    .apb_prdata(), .apb_pready(), .apb_pslverr()
  );

  scan_shifter #(.chains(chains), .verdicts(1'b1)) shifter (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
