module ddu_bridge_pclk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        req,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        far_reset,
  output logic        far_reset_seen
);

  typedef enum logic [1:0] {
    IDLE,
    ASK,
    RELEASE
  } state_t;

  state_t state;
  logic   pending;
  logic   ack_seen;
  logic   far_ready;

  ddu_sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // runs on through presetn, so that the reset state of the clk side is
  // known exactly from the first cycle after presetn
  ddu_sync_bit u_far_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (far_reset),
    .q     (far_reset_seen)
  );

  // a request is raised only once the far reset has been seen low for two
  // cycles, by which time the clk side has armed
  always_ff @(posedge clk) begin
    far_ready <= !far_reset_seen;
  end

  // a request that comes while ack is still falling waits for IDLE
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      pending <= 1'b0;
    end else if (request) begin
      pending <= 1'b1;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      req            <= 1'b0;
      response       <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response       <= 1'b0;
      response_error <= 1'b0;
      case (state)
        IDLE: begin
          if (request || pending) begin
            if (far_reset_seen || !far_ready || ack_seen) begin
              response       <= 1'b1;
              response_error <= 1'b1;
            end else begin
              req   <= 1'b1;
              state <= ASK;
            end
          end
        end
        ASK: begin
          if (far_reset_seen) begin
            req            <= 1'b0;
            response       <= 1'b1;
            response_error <= 1'b1;
            state          <= RELEASE;
          end else if (ack_seen) begin
            req      <= 1'b0;
            response <= 1'b1;
            state    <= RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data held by the clk side while ack is high
  always_ff @(posedge clk) begin
    if (state == ASK && ack_seen) begin
      response_rdata <= ack_rdata;
    end
  end

endmodule
