module ddu_axi_engine
  import ddu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [AXI_ADDR_BITS-1:12]                arena_base,
  input  logic [BANKS-1:0]                         granted,
  input  logic [BANKS-1:0]                         notice_valid,
  output logic                                     chain_permit,
  output logic [BANK_BITS-1:0]                     chain_target,
  input  logic                                     chain_in_permit,
  input  logic [BANK_BITS-1:0]                     chain_in_target,
  input  logic                                     chain_in_valid,
  input  logic [KEY_BITS+LEN_BITS+HANDLE_BITS-1:0] chain_in_write,
  output logic                                     m_axi_awvalid,
  input  logic                                     m_axi_awready,
  output logic [AXI_ADDR_BITS-1:0]                 m_axi_awaddr,
  output logic                                     m_axi_wvalid,
  input  logic                                     m_axi_wready,
  output logic [AXI_DATA_BITS-1:0]                 m_axi_wdata,
  output logic [AXI_STRB_BITS-1:0]                 m_axi_wstrb,
  input  logic                                     m_axi_bvalid,
  output logic                                     m_axi_bready,
  input  logic [1:0]                               m_axi_bresp,
  output logic [BANKS-1:0][WNUM_BITS-1:0]          okay_count,
  output logic                                     write_error,
  output logic [HANDLE_BITS-1:0]                   error_handle,
  output logic                                     idle
);

  localparam int WRITE_BITS    = KEY_BITS + LEN_BITS + HANDLE_BITS;
  localparam int LANDING       = 4;
  localparam int LANDING_BITS  = $clog2(LANDING);
  localparam int ORDER         = 64;
  localparam int ORDER_BITS    = $clog2(ORDER);
  localparam int OUTSTANDING   = 16;
  localparam int PENDING_BITS  = $clog2(OUTSTANDING);
  localparam int PAGE_BITS     = AXI_ADDR_BITS - 12;
  localparam int LANDED_BITS   = BANK_BITS + PAGE_BITS + WRITE_BITS;
  localparam int RECORD_BITS   = BANK_BITS + HANDLE_BITS;

  logic [ORDER-1:0][BANKS-1:0]       order;
  logic [ORDER_BITS:0]               order_write_q;
  logic [ORDER_BITS:0]               order_read_q;
  logic                              order_nonempty;
  logic                              head_valid_q;
  logic [BANKS-1:0]                  head_q;
  logic                              head_load;
  logic [BANKS-1:0]                  served_q;
  logic [BANKS-1:0]                  waiting;
  logic [BANKS-1:0][2:0]             ready_q;
  logic                              issue;
  logic                              last_of_cycle;
  logic [BANK_BITS-1:0]              target;
  logic [2:0]                        credit_q;
  logic                              permit_q;
  logic [BANK_BITS-1:0]              target_q;

  logic [LANDING-1:0][LANDED_BITS-1:0] landing;
  logic [LANDING_BITS:0]               landing_write_q;
  logic [LANDING_BITS:0]               landing_read_q;
  logic                                landing_nonempty;
  logic [LANDED_BITS-1:0]              landed;
  logic [PAGE_BITS-1:0]                chain_page;
  logic [BANK_BITS-1:0]                landed_bank;
  logic [PAGE_BITS-1:0]                landed_page;
  logic [KEY_BITS-1:0]                 landed_key;
  logic [LEN_BITS-1:0]                 landed_len;
  logic [HANDLE_BITS-1:0]              landed_handle;
  logic [AXI_STRB_BITS-1:0]            key_strobe;
  logic                                load;
  logic                                unused_permit;
  logic                                load_q;

  logic                                awvalid_q;
  logic                                wvalid_q;
  logic [AXI_ADDR_BITS-1:0]            awaddr_q;
  logic [AXI_DATA_BITS-1:0]            wdata_q;
  logic [AXI_STRB_BITS-1:0]            wstrb_q;
  logic                                bready_q;

  logic [OUTSTANDING-1:0][RECORD_BITS-1:0] records;
  logic [PENDING_BITS:0]                   record_write_q;
  logic [PENDING_BITS:0]                   record_read_q;
  logic                                    records_full;
  logic                                    response_q;
  logic                                    error_q;
  logic [BANKS-1:0]                        counted_q;
  logic [BANKS-1:0]                        failed_q;
  logic [HANDLE_BITS-1:0]                  failed_handle_q;
  logic [RECORD_BITS-1:0]                  record;
  logic [BANK_BITS-1:0]                    record_bank;
  logic [BANKS-1:0][WNUM_BITS-1:0]         okay_q;
  logic [BANKS-1:0]                        frozen_q;
  logic                                    write_error_q;
  logic [HANDLE_BITS-1:0]                  error_handle_q;

  // successful grants in the order of their handles, one vector of banks a cycle
  for (genvar i = 0; i < ORDER; i++) begin : g_order
    logic             entry_clk;
    logic [BANKS-1:0] entry_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  ((|granted) && (order_write_q[ORDER_BITS-1:0] == ORDER_BITS'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= granted;
    end

    assign order[i] = entry_q;
  end

  // the oldest cycle is held in a head register
  assign order_nonempty = order_write_q != order_read_q;
  assign waiting        = head_valid_q ? (head_q & ~served_q) : '0;
  assign head_load      = !head_valid_q || (issue && last_of_cycle);

  // the lowest bank of the oldest cycle goes next
  always_comb begin
    target = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (waiting[k]) begin
        target = BANK_BITS'(k);
      end
    end
  end

  assign last_of_cycle = (waiting & ~(BANKS'(1) << target)) == '0;

  // a permit goes out once the write is in its bank's buffer and a landing entry is free
  // a landing entry that leaves returns its credit a cycle later, to keep the AXI readies off the count
  assign issue         = (credit_q != '0) && (waiting != '0) && (ready_q[target] != '0);
  assign unused_permit = chain_in_permit && !chain_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q  <= '0;
      head_valid_q  <= 1'b0;
      served_q      <= '0;
      ready_q       <= '0;
      credit_q      <= 3'(LANDING);
      permit_q      <= 1'b0;
      load_q        <= 1'b0;
    end else begin
      if (|granted) begin
        order_write_q <= order_write_q + 1'b1;
      end
      if (head_load) begin
        head_valid_q <= order_nonempty;
        served_q     <= '0;
        if (order_nonempty) begin
          order_read_q <= order_read_q + 1'b1;
        end
      end else if (issue) begin
        served_q <= served_q | (BANKS'(1) << target);
      end
      for (int k = 0; k < BANKS; k++) begin
        ready_q[k] <= ready_q[k] + {2'd0, notice_valid[k]} - {2'd0, issue && (target == BANK_BITS'(k))};
      end
      credit_q <= credit_q - {2'd0, issue} + {2'd0, load_q} + {2'd0, unused_permit};
      permit_q <= issue;
      load_q   <= load;
    end
  end

  always_ff @(posedge clk) begin
    target_q <= target;
    if (head_load) begin
      head_q <= order[order_read_q[ORDER_BITS-1:0]];
    end
  end

  // landing FIFO, with the 4 KB page of the address added on the way in
  assign chain_page = arena_base + PAGE_BITS'(chain_in_write[HANDLE_BITS-1:9]);

  for (genvar i = 0; i < LANDING; i++) begin : g_landing
    logic                   entry_clk;
    logic [LANDED_BITS-1:0] entry_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (chain_in_valid && (landing_write_q[LANDING_BITS-1:0] == LANDING_BITS'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {chain_in_target, chain_page, chain_in_write};
    end

    assign landing[i] = entry_q;
  end

  assign landing_nonempty = landing_write_q != landing_read_q;
  assign landed           = landing[landing_read_q[LANDING_BITS-1:0]];
  assign landed_bank      = landed[PAGE_BITS+WRITE_BITS +: BANK_BITS];
  assign landed_page      = landed[WRITE_BITS +: PAGE_BITS];
  assign landed_key       = landed[HANDLE_BITS+LEN_BITS +: KEY_BITS];
  assign landed_len       = landed[HANDLE_BITS +: LEN_BITS];
  assign landed_handle    = landed[HANDLE_BITS-1:0];

  // address and data are offered together and held until taken
  // the next write is loaded only once both are gone, so the readies reach just the two valid flops
  // (a write every other cycle is ample)
  assign load = landing_nonempty && !awvalid_q && !wvalid_q && !records_full;

  assign key_strobe = AXI_STRB_BITS'((17'd1 << landed_len) - 17'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_write_q <= '0;
      landing_read_q  <= '0;
      awvalid_q       <= 1'b0;
      wvalid_q        <= 1'b0;
      bready_q        <= 1'b0;
    end else begin
      if (chain_in_valid) begin
        landing_write_q <= landing_write_q + 1'b1;
      end
      if (load) begin
        landing_read_q <= landing_read_q + 1'b1;
      end
      awvalid_q <= load || (awvalid_q && !m_axi_awready);
      wvalid_q  <= load || (wvalid_q && !m_axi_wready);
      bready_q  <= 1'b1;
    end
  end

  // output registers at the ports; an odd handle puts the key on lanes 8 to 15
  always_ff @(posedge clk) begin
    if (load) begin
      awaddr_q <= {landed_page, landed_handle[8:0], 3'b000};
      wdata_q  <= landed_handle[0] ? {landed_key[63:0], landed_key[127:64]} : landed_key;
      wstrb_q  <= landed_handle[0] ? {key_strobe[7:0], key_strobe[15:8]} : key_strobe;
    end
  end

  // outstanding writes, in the order of their responses
  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_record
    logic                   record_clk;
    logic [RECORD_BITS-1:0] record_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (load && (record_write_q[PENDING_BITS-1:0] == PENDING_BITS'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= {landed_bank, landed_handle};
    end

    assign records[i] = record_q;
  end

  assign records_full = (record_write_q[PENDING_BITS] != record_read_q[PENDING_BITS])
                     && (record_write_q[PENDING_BITS-1:0] == record_read_q[PENDING_BITS-1:0]);
  assign record       = records[record_read_q[PENDING_BITS-1:0]];
  assign record_bank  = record[HANDLE_BITS +: BANK_BITS];

  // responses are registered at the port, matched to their record and counted per bank
  // an error freezes its bank's count until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
    end else begin
      response_q <= m_axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    error_q <= m_axi_bresp[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_q <= '0;
      record_read_q  <= '0;
      counted_q      <= '0;
      failed_q       <= '0;
    end else begin
      if (load) begin
        record_write_q <= record_write_q + 1'b1;
      end
      if (response_q) begin
        record_read_q <= record_read_q + 1'b1;
      end
      for (int k = 0; k < BANKS; k++) begin
        counted_q[k] <= response_q && !error_q && (record_bank == BANK_BITS'(k));
        failed_q[k]  <= response_q && error_q && (record_bank == BANK_BITS'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    failed_handle_q <= record[HANDLE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      okay_q         <= '0;
      frozen_q       <= '0;
      write_error_q  <= 1'b0;
      error_handle_q <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (counted_q[k] && !frozen_q[k]) begin
          okay_q[k] <= okay_q[k] + 1'b1;
        end
      end
      frozen_q <= frozen_q | failed_q;
      if ((|failed_q) && !write_error_q) begin
        write_error_q  <= 1'b1;
        error_handle_q <= failed_handle_q;
      end
    end
  end

  assign chain_permit  = permit_q;
  assign chain_target  = target_q;
  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awaddr  = awaddr_q;
  assign m_axi_wvalid  = wvalid_q;
  assign m_axi_wdata   = wdata_q;
  assign m_axi_wstrb   = wstrb_q;
  assign m_axi_bready  = bready_q;
  assign okay_count    = okay_q;
  assign write_error   = write_error_q;
  assign error_handle  = error_handle_q;
  assign idle          = (credit_q == 3'(LANDING)) && !load_q && !awvalid_q && !wvalid_q && !order_nonempty && !head_valid_q
                      && (record_write_q == record_read_q) && !response_q && !(|counted_q) && !(|failed_q);

  // the banks hold at most 12 granted writes each, so the record of 64 cycles cannot overflow
  // the check waits for a known reset, which the synchronizer gives only after its first edges
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !((|granted) && (order_write_q[ORDER_BITS] != order_read_q[ORDER_BITS])
                     && (order_write_q[ORDER_BITS-1:0] == order_read_q[ORDER_BITS-1:0])));

endmodule
