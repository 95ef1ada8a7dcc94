module ddu_slot_fifo
  import ddu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [SLOT_BITS+BANK_BITS:0] push_entry,
  output logic                         ready,
  output logic                         head_valid,
  output logic [SLOT_BITS+BANK_BITS:0] head_entry,
  input  logic                         pop,
  output logic                         empty,
  output logic                         ram_ce,
  output logic                         ram_we,
  output logic [5:0]                   ram_addr,
  output logic [255:0]                 ram_wdata,
  input  logic [255:0]                 ram_rdata
);

  localparam int ENTRY_BITS = SLOT_BITS + BANK_BITS + 1;
  localparam int LANES      = 4;
  localparam int LANE_BITS  = 64;
  localparam int BUFFERS    = 3;
  localparam int READ_DELAY = 3;

  // entry counts mod 512: word in bits 7:2, lane in bits 1:0
  logic [8:0]                                    write_q;
  logic [8:0]                                    issue_q;
  logic [8:0]                                    read_q;
  logic [1:0]                                    issue_buffer_q;
  logic [1:0]                                    read_buffer_q;
  logic [LANES-2:0][ENTRY_BITS-1:0]              staged;
  logic [BUFFERS-1:0][LANES-1:0][ENTRY_BITS-1:0] prefetched;
  logic [BUFFERS-1:0][LANES-1:0]                 present;
  logic [READ_DELAY-1:0]                         fetch_valid_q;
  logic [READ_DELAY-1:0][BUFFERS-1:0]           fetch_buffer_q;
  logic [READ_DELAY-1:0][LANES-1:0]             fetch_lanes_q;

  logic                  write_word;
  logic                  same_word;
  logic                  word_space;
  logic                  bypass_direct;
  logic                  bypass_stage;
  logic                  bypass;
  logic                  read_issue;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [ENTRY_BITS-1:0] bypass_entry;
  logic                  land;
  logic [BUFFERS-1:0]    land_buffer;
  logic [LANES-1:0]      land_lanes;

  function automatic logic [1:0] next_buffer(logic [1:0] buffer);
    return (buffer == 2'(BUFFERS - 1)) ? 2'd0 : buffer + 2'd1;
  endfunction

  // a full word is written as its last lane arrives
  assign write_word = push && (write_q[1:0] == 2'(LANES - 1));

  // fetch: from the staging register while the word is incomplete, else from the SRAM
  assign same_word     = issue_q[8:2] == write_q[8:2];
  assign word_space    = (issue_q[8:2] - read_q[8:2]) < 7'(BUFFERS);
  assign bypass_direct = same_word && (issue_q[1:0] == write_q[1:0]) && push && word_space;
  assign bypass_stage  = same_word && (issue_q[1:0] != write_q[1:0]) && word_space;
  assign bypass        = bypass_direct || bypass_stage;
  assign read_issue    = !same_word && word_space && !write_word;

  always_comb begin
    case (issue_q[1:0])
      2'd1:    stage_entry = staged[1];
      2'd2:    stage_entry = staged[2];
      default: stage_entry = staged[0];
    endcase
  end

  assign bypass_entry = bypass_stage ? stage_entry : push_entry;

  // SRAM port, writes first
  assign ram_ce   = write_word || read_issue;
  assign ram_we   = write_word;
  assign ram_addr = write_word ? write_q[7:2] : issue_q[7:2];

  for (genvar l = 0; l < LANES - 1; l++) begin : g_wdata
    assign ram_wdata[LANE_BITS*l +: LANE_BITS] = {{(LANE_BITS-ENTRY_BITS){1'b0}}, staged[l]};
  end

  assign ram_wdata[LANE_BITS*(LANES-1) +: LANE_BITS] = {{(LANE_BITS-ENTRY_BITS){1'b0}}, push_entry};

  // staging register, lanes 0 to 2 of the word being filled
  for (genvar l = 0; l < LANES - 1; l++) begin : g_stage
    logic                  stage_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_q[1:0] == 2'(l))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry_q <= push_entry;
    end

    assign staged[l] = entry_q;
  end

  // read data lands three cycles after the command, into the lanes from the fetch point on
  assign land        = fetch_valid_q[READ_DELAY-1];
  assign land_buffer = fetch_buffer_q[READ_DELAY-1];
  assign land_lanes  = fetch_lanes_q[READ_DELAY-1];

  // prefetch buffers, word w in buffer w mod 3
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic                  entry_clk;
      logic                  from_ram;
      logic                  from_bypass;
      logic [ENTRY_BITS-1:0] entry_q;
      logic                  present_q;

      assign from_ram    = land && land_buffer[b] && land_lanes[l];
      assign from_bypass = bypass && (issue_buffer_q == 2'(b)) && (issue_q[1:0] == 2'(l));

      ddu_clock_gate u_gate (
        .clk     (clk),
        .enable  (from_ram || from_bypass),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= from_ram ? ram_rdata[LANE_BITS*l +: ENTRY_BITS] : bypass_entry;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          present_q <= 1'b0;
        end else if (from_ram || from_bypass) begin
          present_q <= 1'b1;
        end else if (pop && (read_buffer_q == 2'(b)) && (read_q[1:0] == 2'(l))) begin
          present_q <= 1'b0;
        end
      end

      assign prefetched[b][l] = entry_q;
      assign present[b][l]    = present_q;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q        <= '0;
      issue_q        <= '0;
      read_q         <= '0;
      issue_buffer_q <= '0;
      read_buffer_q  <= '0;
      fetch_valid_q  <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 9'd1;
      end

      if (bypass) begin
        issue_q <= issue_q + 9'd1;
        if (issue_q[1:0] == 2'(LANES - 1)) begin
          issue_buffer_q <= next_buffer(issue_buffer_q);
        end
      end else if (read_issue) begin
        issue_q        <= {issue_q[8:2] + 7'd1, 2'd0};
        issue_buffer_q <= next_buffer(issue_buffer_q);
      end

      if (pop) begin
        read_q <= read_q + 9'd1;
        if (read_q[1:0] == 2'(LANES - 1)) begin
          read_buffer_q <= next_buffer(read_buffer_q);
        end
      end

      fetch_valid_q <= {fetch_valid_q[READ_DELAY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer_q <= {fetch_buffer_q[READ_DELAY-2:0], BUFFERS'(1) << issue_buffer_q};
    fetch_lanes_q  <= {fetch_lanes_q[READ_DELAY-2:0], {LANES{1'b1}} << issue_q[1:0]};
  end

  assign head_valid = present[read_buffer_q][read_q[1:0]];
  assign head_entry = prefetched[read_buffer_q][read_q[1:0]];
  assign ready      = !((write_q[8] != read_q[8]) && (write_q[7:0] == read_q[7:0]));
  assign empty      = write_q == read_q;

endmodule
