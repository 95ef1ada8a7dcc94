// The signals on ddu_top's ports for a bench that drives them as the chip would, the clocks that drive clk
// (0.941 ns) and pclk (100 MHz), and one APB access. The bench that includes this defines fail(string).

localparam realtime CLK_HIGH = 0.470;
localparam realtime CLK_LOW = 0.471;
localparam realtime PCLK_HALF = 5.0;
localparam int APB_WAIT_LIMIT = 200;

logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b0;
logic presetn = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [SCAN_PORTS-1:0] scan_in = '0;
logic [SCAN_PORTS-1:0] scan_out;

logic fld_valid = 1'b0;
logic fld_ready;
logic [FIELD_BITS-1:0] fld_data = '0;
logic pat_valid;
logic pat_ready = 1'b1;
logic [PATCH_BITS-1:0] pat_data;
logic [PAYLOAD_BITS-1:0] pay_in = '0;
logic [PAYLOAD_BITS-1:0] pay_out;

logic m_axi_awvalid;
logic m_axi_awready = 1'b1;
logic [AXI_ID_BITS-1:0] m_axi_awid;
logic [AXI_ADDR_BITS-1:0] m_axi_awaddr;
logic [7:0] m_axi_awlen;
logic [2:0] m_axi_awsize;
logic [1:0] m_axi_awburst;
logic m_axi_awlock;
logic [3:0] m_axi_awcache;
logic [2:0] m_axi_awprot;
logic [3:0] m_axi_awqos;
logic m_axi_wvalid;
logic m_axi_wready = 1'b1;
logic [AXI_DATA_BITS-1:0] m_axi_wdata;
logic [AXI_STRB_BITS-1:0] m_axi_wstrb;
logic m_axi_wlast;
logic m_axi_bvalid = 1'b0;
logic m_axi_bready;
logic [AXI_ID_BITS-1:0] m_axi_bid = '0;
logic [1:0] m_axi_bresp = '0;

logic apb_psel = 1'b0;
logic apb_penable = 1'b0;
logic apb_pwrite = 1'b0;
logic [APB_ADDR_BITS-1:0] apb_paddr = '0;
logic [APB_DATA_BITS-1:0] apb_pwdata = '0;
logic [APB_DATA_BITS-1:0] apb_prdata;
logic apb_pready;
logic apb_pslverr;

always begin
  #CLK_LOW clk = 1'b1;
  #CLK_HIGH clk = 1'b0;
end

always #PCLK_HALF pclk = ~pclk;

// one access from the falling edge of pclk, returning half a pclk cycle after the edge that ends it; error is
// apb_pslverr as sampled at that edge, unknown values included
task automatic apb_access(input logic write, input logic [APB_ADDR_BITS-1:0] address,
                          input logic [APB_DATA_BITS-1:0] wdata, output logic [APB_DATA_BITS-1:0] rdata,
                          output logic error);
  int waited = 0;
  @(negedge pclk);
  apb_paddr = address;
  apb_pwrite = write;
  apb_pwdata = wdata;
  apb_psel = 1'b1;
  @(negedge pclk);
  apb_penable = 1'b1;
  do begin
    @(posedge pclk);
    waited++;
  end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
  rdata = apb_prdata;
  error = apb_pslverr;
  if (apb_pready !== 1'b1) fail($sformatf("no apb_pready within %0d pclk cycles", APB_WAIT_LIMIT));
  @(negedge pclk);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
endtask
