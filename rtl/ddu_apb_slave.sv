module ddu_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_immediate_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // bits 1:0 of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic waiting;
  logic used;
  logic start;
  logic ready;
  logic error;

  // registers fill offsets 0x000 to 0x03c
  assign used = paddr[11:6] == 6'd0;

  assign start = !waiting && !ready && psel && penable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      ready   <= 1'b0;
      error   <= 1'b0;
      prdata  <= '0;
    end else begin
      request <= 1'b0;
      ready   <= 1'b0;
      error   <= 1'b0;
      if (start) begin
        if (used) begin
          waiting <= 1'b1;
          request <= 1'b1;
        end else begin
          ready  <= 1'b1;
          error  <= 1'b1;
          prdata <= '0;
        end
      end
      if (waiting && response) begin
        waiting <= 1'b0;
        ready   <= 1'b1;
        error   <= response_error;
        prdata  <= (response_error || request_write) ? '0 : response_rdata;
      end
    end
  end

  // the synchronized reset acts a few edges after presetn falls, so the
  // completion outputs are also cut by the immediate form of the reset
  assign pready  = ready && rst_immediate_n;
  assign pslverr = error && rst_immediate_n;

  // the command changes only when the next access starts, not after a reset,
  // so that it stays stable for a clk side that still sees the old request
  always_ff @(posedge clk) begin
    if (start && used) begin
      request_write <= pwrite;
      request_index <= paddr[5:2];
      request_wdata <= pwdata;
    end
  end

endmodule
