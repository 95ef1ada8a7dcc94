`define FOURSTATE_DUT bad_wrapper

// ddu_top with a flop that has no reset on m_axi_bready, as a missed reset would leave it
module bad_wrapper
  import ddu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     fld_valid,
  output logic                     fld_ready,
  input  logic [FIELD_BITS-1:0]    fld_data,
  output logic                     pat_valid,
  input  logic                     pat_ready,
  output logic [PATCH_BITS-1:0]    pat_data,
  input  logic [PAYLOAD_BITS-1:0]  pay_in,
  output logic [PAYLOAD_BITS-1:0]  pay_out,
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [AXI_ID_BITS-1:0]   m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic                     m_axi_awlock,
  output logic [3:0]               m_axi_awcache,
  output logic [2:0]               m_axi_awprot,
  output logic [3:0]               m_axi_awqos,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [AXI_DATA_BITS-1:0] m_axi_wdata,
  output logic [AXI_STRB_BITS-1:0] m_axi_wstrb,
  output logic                     m_axi_wlast,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [AXI_ID_BITS-1:0]   m_axi_bid,
  input  logic [1:0]               m_axi_bresp,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_PORTS-1:0]    scan_in,
  output logic [SCAN_PORTS-1:0]    scan_out
);

  logic top_bready;
  logic stale;

  always_ff @(posedge clk) begin
    if (m_axi_bvalid) stale <= 1'b0;
  end

  assign m_axi_bready = top_bready | stale;

  ddu_top u_top (
    .*,
    .m_axi_bready (top_bready)
  );

endmodule
