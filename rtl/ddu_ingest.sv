module ddu_ingest
  import ddu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fld_valid,
  input  logic [FIELD_BITS-1:0] fld_data,
  output logic                  fld_ready,
  input  logic                  accept_enable,
  input  logic                  advance,
  input  logic                  patch_sent,
  output logic                  stage_valid,
  output logic [KEY_BITS-1:0]   stage_key,
  output logic [LEN_BITS-1:0]   stage_len,
  output logic [SLOT_BITS-1:0]  stage_slot,
  output logic                  field_accepted,
  output logic                  nothing_in_flight
);

  localparam int WINDOW = 256;

  logic                  ready_q;
  logic                  accept;
  logic                  stage_free;
  logic                  stage_load;
  logic                  skid_load;
  logic                  stage_valid_q;
  logic                  skid_valid_q;
  logic                  skid_valid_next;
  logic [FIELD_BITS-1:0] stage_q;
  logic [FIELD_BITS-1:0] skid_q;
  logic [FIELD_BITS-1:0] incoming;
  logic [FIELD_BITS-1:0] masked;
  logic [8:0]            in_flight_q;
  logic [9:0]            in_flight_after;
  logic                  window_open;
  logic                  accepted_q;
  logic                  sent_q;
  logic                  stage_clk;
  logic                  skid_clk;

  // handshake and skid
  assign accept     = fld_valid && ready_q;
  assign stage_free = !stage_valid_q || advance;
  assign stage_load = stage_free && (skid_valid_q || accept);
  assign skid_load  = !stage_free && accept;

  // a ready of 1 always finds the skid empty
  always_comb begin
    skid_valid_next = skid_valid_q;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (stage_free) begin
      skid_valid_next = 1'b0;
    end
  end

  // window of fields in flight, accepted and not yet sent as patches
  // acceptances count a cycle late and sent patches two, and the window assumes a field at every ready edge,
  // to keep fld_valid and pat_ready off the counter
  assign in_flight_after = {1'b0, in_flight_q} + {9'd0, accepted_q} + {9'd0, ready_q};
  assign window_open     = in_flight_after < 10'(WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      stage_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
      in_flight_q   <= '0;
      accepted_q    <= 1'b0;
      sent_q        <= 1'b0;
    end else begin
      ready_q      <= accept_enable && !skid_valid_next && window_open;
      skid_valid_q <= skid_valid_next;
      if (stage_free) begin
        stage_valid_q <= skid_valid_q || accept;
      end
      in_flight_q <= in_flight_q + {8'd0, accepted_q} - {8'd0, sent_q};
      accepted_q  <= accept;
      sent_q      <= patch_sent;
    end
  end

  // stage 0 and skid registers
  ddu_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  ddu_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  // the key is masked to its length on the way into stage 0 (bytes at and above the length read 0)
  assign incoming = skid_valid_q ? skid_q : fld_data;

  always_comb begin
    masked = incoming;
    for (int i = 0; i < KEY_BYTES; i++) begin
      if (incoming[KEY_BITS +: LEN_BITS] <= LEN_BITS'(i)) begin
        masked[8*i +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_q <= masked;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= fld_data;
  end

  assign fld_ready         = ready_q;
  assign stage_valid       = stage_valid_q;
  assign stage_key         = stage_q[KEY_BITS-1:0];
  assign stage_len         = stage_q[KEY_BITS +: LEN_BITS];
  assign stage_slot        = stage_q[KEY_BITS+LEN_BITS +: SLOT_BITS];
  assign field_accepted    = accepted_q;
  assign nothing_in_flight = (in_flight_q == '0) && !accepted_q;

endmodule
