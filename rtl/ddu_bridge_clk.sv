module ddu_bridge_clk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        reset_state,
  input  logic        reset_seen,
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic req_seen;
  logic reset_returned;
  logic armed;
  logic take;

  ddu_sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // runs on through rst_n, like its source
  ddu_sync_bit u_reset_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_seen),
    .q     (reset_returned)
  );

  always_ff @(posedge clk) begin
    reset_state <= !rst_n;
  end

  // after a reset no request is taken until req has been seen low while the
  // pclk side no longer reports the reset, so a request that the pclk side
  // has already failed with PSLVERR is never carried out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_seen && !reset_returned) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && req_seen && !ack && !access;

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack    <= 1'b0;
    end else begin
      access <= take;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // held command, taken under the synchronized request
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= req_write;
      access_index <= req_index;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule
