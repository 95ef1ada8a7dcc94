module ddu_allocator
  import ddu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clear,
  input  logic [HANDLE_BITS-1:0]             arena_limit,
  input  logic [BANKS-1:0]                   alc_req,
  input  logic [BANKS-1:0]                   alc_two,
  output logic [BANKS-1:0]                   alc_gnt,
  output logic [BANKS-1:0][HANDLE_BITS-1:0]  alc_handle,
  output logic [BANKS-1:0]                   granted,
  output logic [HANDLE_BITS-1:0]             alloc_ptr,
  output logic                               idle
);

  // the room is tracked exactly and also clamped to 12, the most that four requests can take
  localparam int ROOM_BITS = HANDLE_BITS + 1;
  localparam int ROOM_CAP  = 3 * BANKS;

  logic [BANKS-1:0]                  req_q;
  logic [BANKS-1:0]                  two_q;
  logic [HANDLE_BITS-1:0]            pointer_q;
  logic signed [ROOM_BITS-1:0]       room_q;
  logic [3:0]                        consumed_q;
  logic [3:0]                        room_small_q;
  logic [HANDLE_BITS-1:0]            pointer;
  logic signed [ROOM_BITS-1:0]       room;
  logic [BANKS-1:0]                  stage_req_q;
  logic [BANKS-1:0]                  stage_ok_q;
  logic [BANKS-1:0][3:0]             stage_offset_q;
  logic [HANDLE_BITS-1:0]            stage_base_q;
  logic [BANKS-1:0]                  gnt_q;
  logic [BANKS-1:0]                  granted_q;
  logic [BANKS-1:0][HANDLE_BITS-1:0] handle_q;

  logic [BANKS-1:0]                  ok;
  logic [BANKS-1:0][3:0]             offset;
  logic [3:0]                        consumed;
  logic [3:0]                        room_small_next;
  logic signed [5:0]                 room_low;

  // band registers at each bank's edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
    end else begin
      req_q <= alc_req;
    end
  end

  always_ff @(posedge clk) begin
    two_q <= alc_two;
  end

  // pointer and room lag a cycle behind the walk, which keeps their carries out of its loop
  assign pointer = pointer_q + HANDLE_BITS'(consumed_q);
  assign room    = room_q - $signed({{(ROOM_BITS-4){1'b0}}, consumed_q});

  // walk the requests in bank order
  always_comb begin
    logic [3:0] position;
    logic       odd;
    logic [3:0] need;

    position = '0;
    odd      = pointer_q[0] ^ consumed_q[0];
    for (int k = 0; k < BANKS; k++) begin
      need      = two_q[k] ? (odd ? 4'd3 : 4'd2) : 4'd1;
      ok[k]     = req_q[k] && ((position + need) <= room_small_q);
      offset[k] = position + {3'd0, two_q[k] && odd};
      if (ok[k]) begin
        position = position + need;
        odd      = two_q[k] ? 1'b0 : !odd;
      end
    end
    consumed = position;
  end

  // clamped room of the next cycle
  assign room_low = $signed({1'b0, room[4:0]}) - $signed({2'b00, consumed});

  always_comb begin
    if (room < 0) begin
      room_small_next = '0;
    end else if (room >= $signed(ROOM_BITS'(2 * ROOM_CAP))) begin
      room_small_next = 4'(ROOM_CAP);
    end else if (room_low < 0) begin
      room_small_next = '0;
    end else if (room_low > $signed(6'(ROOM_CAP))) begin
      room_small_next = 4'(ROOM_CAP);
    end else begin
      room_small_next = room_low[3:0];
    end
  end

  // after two cycles without a request the room is taken again from the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q    <= HANDLE_BITS'(1);
      consumed_q   <= '0;
      room_q       <= ROOM_BITS'((1 << HANDLE_BITS) - 2);
      room_small_q <= 4'(ROOM_CAP);
      stage_req_q  <= '0;
    end else begin
      if (clear) begin
        pointer_q  <= HANDLE_BITS'(1);
        consumed_q <= '0;
      end else begin
        pointer_q  <= pointer;
        consumed_q <= consumed;
      end
      if ((req_q == '0) && (consumed_q == '0)) begin
        room_q <= $signed({1'b0, arena_limit}) - $signed({1'b0, pointer_q});
      end else begin
        room_q <= room;
      end
      room_small_q <= room_small_next;
      stage_req_q  <= req_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_ok_q     <= ok;
    stage_offset_q <= offset;
    stage_base_q   <= pointer;
  end

  // grants, one cycle later, in band registers at each bank's edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_q     <= '0;
      granted_q <= '0;
    end else begin
      gnt_q     <= stage_req_q;
      granted_q <= stage_req_q & stage_ok_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      handle_q[k] <= stage_ok_q[k] ? stage_base_q + HANDLE_BITS'(stage_offset_q[k]) : '0;
    end
  end

  assign alc_gnt    = gnt_q;
  assign alc_handle = handle_q;
  assign granted    = granted_q;
  assign alloc_ptr  = pointer;
  assign idle       = !(|req_q) && !(|stage_req_q) && !(|gnt_q);

endmodule
