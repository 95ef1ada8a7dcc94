`timescale 1ns/1ps

// a wrapper listed before this file may define another module in place of ddu_top
`ifndef FOURSTATE_DUT
`define FOURSTATE_DUT ddu_top
`endif

module fourstate_tb;
  import ddu_pkg::*;

  localparam realtime RESET_TIME = 50.0;
  localparam int RUN_CYCLES = 600;
  localparam int CLK_RESET_DELAY = 6;
  localparam int PCLK_RESET_DELAY = 4;

  `include "tests/common/ddu_top_ports.svh"

  `FOURSTATE_DUT u_dut (.*);

  int errors = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int clk_low_edges = 0;
  int pclk_low_edges = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) fail($sformatf("%s is %b", name, value));
  endfunction

  function automatic void check_low(string name, logic value);
    if (value !== 1'b0) fail($sformatf("%s is %b while its reset is low", name, value));
  endfunction

  // checks of the clk domain
  always @(posedge clk or negedge clk) begin
    if (!rst_n) clk_low_edges++;
    else clk_low_edges = 0;
    if (!rst_n && clk_low_edges >= 2 * CLK_RESET_DELAY) begin
      check_low("fld_ready", fld_ready);
      check_low("pat_valid", pat_valid);
      check_low("m_axi_awvalid", m_axi_awvalid);
      check_low("m_axi_wvalid", m_axi_wvalid);
      check_low("m_axi_bready", m_axi_bready);
      checking = 1'b1;
    end
    if (checking) begin
      check_known("fld_ready", fld_ready);
      check_known("pat_valid", pat_valid);
      check_known("m_axi_awvalid", m_axi_awvalid);
      check_known("m_axi_wvalid", m_axi_wvalid);
      check_known("m_axi_bready", m_axi_bready);
      clk_checks++;
    end
  end

  // checks of the pclk domain
  always @(posedge pclk or negedge pclk) begin
    if (!presetn) pclk_low_edges++;
    else pclk_low_edges = 0;
    if (!presetn && pclk_low_edges >= 2 * PCLK_RESET_DELAY) begin
      check_low("apb_pready", apb_pready);
      check_low("apb_pslverr", apb_pslverr);
    end
    if (checking) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      pclk_checks++;
    end
  end

  // the design's assertions are disabled by a reset that is 0, not by one that is still unknown,
  // so they stay off until the synchronized reset has reached the logic
  initial begin
    $assertoff(0, u_dut);
    wait (checking);
    $asserton(0, u_dut);
    $display("design assertions on at %0.3f ns", $realtime);
  end

  initial begin
    logic [APB_DATA_BITS-1:0] id;
    logic id_error;
    logic [31:0] id_value;
    // revision 1 unless the run names another
    if (!$value$plusargs("id=%h", id_value)) id_value = 32'h4444_5501;
    #RESET_TIME;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h000, '0, id, id_error);
    if ($isunknown(id)) fail($sformatf("apb_prdata is %h at the end of the ID read", id));
    else if (id !== id_value) fail($sformatf("ID reads %h, expected %h", id, id_value));
    if (id_error !== 1'b0) fail($sformatf("apb_pslverr is %b on the ID read", id_error));
    repeat (20) @(posedge pclk);
    $display("clk edges checked %0d, pclk edges checked %0d, ID %h", clk_checks, pclk_checks, id);
    if (errors == 0 && clk_checks > 0 && pclk_checks > 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1, "%0d errors", errors);
  end

  initial begin
    #5us;
    $display("FOURSTATE FAIL");
    $fatal(1, "bench did not end");
  end

endmodule
