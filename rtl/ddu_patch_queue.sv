module ddu_patch_queue
  import ddu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              in_valid,
  input  logic [PATCH_BITS-1:0]             in_patch,
  input  logic [BANK_BITS-1:0]              in_bank,
  input  logic [WNUM_BITS-1:0]              in_wnum,
  output logic                              room,
  input  logic [BANKS-1:0][WNUM_BITS-1:0]   okay_count,
  output logic                              pat_valid,
  output logic [PATCH_BITS-1:0]             pat_data,
  input  logic                              pat_ready,
  output logic                              patch_sent,
  output logic                              empty,
  output logic                              ram_wen,
  output logic [6:0]                        ram_waddr,
  output logic [PATCH_BITS-1:0]             ram_wdata,
  output logic                              ram_ren,
  output logic [6:0]                        ram_raddr,
  input  logic [PATCH_BITS-1:0]             ram_rdata
);

  // 64 patches cover the wait for the write responses, and the upper half of the RF is left unused
  localparam int DEPTH      = 64;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int SLOTS      = 8;
  localparam int SLOT_INDEX = $clog2(SLOTS);
  localparam int TAG_BITS   = BANK_BITS + WNUM_BITS;
  localparam int READ_DELAY = 3;

  logic [INDEX_BITS:0]                 write_q;
  logic [INDEX_BITS:0]                 issue_q;
  logic [INDEX_BITS:0]                 release_q;
  logic [DEPTH-1:0][TAG_BITS-1:0]      tags;
  logic [SLOTS-1:0][PATCH_BITS-1:0]    slot_patch;
  logic [SLOTS-1:0]                    slot_ready;
  logic [READ_DELAY-1:0]               fetch_valid_q;
  logic [READ_DELAY-1:0][SLOT_INDEX-1:0] fetch_slot_q;
  logic                                room_q;
  logic                                patch_sent_q;
  logic                                pat_valid_q;
  logic [PATCH_BITS-1:0]               pat_data_q;

  logic [INDEX_BITS:0]                 unfetched;
  logic                                space;
  logic                                bypass;
  logic                                read_issue;
  logic                                land;
  logic [SLOT_INDEX-1:0]               land_slot;
  logic [SLOT_INDEX-1:0]               issue_slot;
  logic [SLOT_INDEX-1:0]               head_slot;
  logic [PATCH_BITS-1:0]               head_patch;
  logic                                out_free;
  logic                                release_head;

  // eight prefetch slots cover the RF read latency, and a patch goes straight to a slot while the RF holds none unread
  assign unfetched  = write_q - issue_q;
  assign space      = (issue_q - release_q) < (INDEX_BITS+1)'(SLOTS);
  assign bypass     = in_valid && (unfetched == '0) && space;
  assign read_issue = (unfetched != '0) && space;
  assign issue_slot = issue_q[SLOT_INDEX-1:0];

  assign ram_wen   = in_valid && !bypass;
  assign ram_waddr = 7'(write_q[INDEX_BITS-1:0]);
  assign ram_wdata = in_patch;
  assign ram_ren   = read_issue;
  assign ram_raddr = 7'(issue_q[INDEX_BITS-1:0]);

  // release tags beside the RF
  for (genvar i = 0; i < DEPTH; i++) begin : g_tag
    logic                tag_clk;
    logic [TAG_BITS-1:0] tag_q;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (ram_wen && (write_q[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= {in_bank, in_wnum};
    end

    assign tags[i] = tag_q;
  end

  // RF read data lands three cycles after the command
  assign land      = fetch_valid_q[READ_DELAY-1];
  assign land_slot = fetch_slot_q[READ_DELAY-1];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  tag_clk;
    logic                  patch_clk;
    logic                  take_tag;
    logic                  take_bypass;
    logic                  take_land;
    logic                  take_patch;
    logic [TAG_BITS-1:0]   tag_q;
    logic [PATCH_BITS-1:0] patch_q;
    logic                  present_q;
    logic                  ready_q;
    logic [WNUM_BITS-1:0]  distance;

    assign take_tag    = (bypass || read_issue) && (issue_slot == SLOT_INDEX'(s));
    assign take_bypass = bypass && (issue_slot == SLOT_INDEX'(s));
    assign take_land   = land && (land_slot == SLOT_INDEX'(s));
    assign take_patch  = take_bypass || take_land;

    ddu_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (take_tag),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    ddu_clock_gate u_patch_gate (
      .clk     (clk),
      .enable  (take_patch),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (patch_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= bypass ? {in_bank, in_wnum} : tags[issue_q[INDEX_BITS-1:0]];
    end

    // a read can land in one slot while a bypass fills another
    always_ff @(posedge patch_clk) begin
      patch_q <= take_land ? ram_rdata : in_patch;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present_q <= 1'b0;
      end else if (take_patch) begin
        present_q <= 1'b1;
      end else if (release_head && (head_slot == SLOT_INDEX'(s))) begin
        present_q <= 1'b0;
      end
    end

    // whether the slot's patch may leave, a cycle old: it waits for its bank's OKAY count to reach its write
    // number unless it is a hit. The head's tag, that count and the handle in one cycle ahead of the output
    // register were too deep for the period, so each slot decides the cycle before
    assign distance = okay_count[tag_q[WNUM_BITS +: BANK_BITS]] - tag_q[WNUM_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= present_q && !(release_head && (head_slot == SLOT_INDEX'(s)))
                   && ((patch_q[PATCH_BITS-1 -: HANDLE_BITS] == '0) || !distance[WNUM_BITS-1]);
      end
    end

    assign slot_patch[s] = patch_q;
    assign slot_ready[s] = ready_q;
  end

  // release in order
  assign head_slot  = release_q[SLOT_INDEX-1:0];
  assign head_patch = slot_patch[head_slot];
  assign out_free   = !pat_valid_q || pat_ready;

  assign release_head = slot_ready[head_slot] && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q       <= '0;
      issue_q       <= '0;
      release_q     <= '0;
      fetch_valid_q <= '0;
      room_q        <= 1'b0;
      pat_valid_q   <= 1'b0;
    end else begin
      if (in_valid) begin
        write_q <= write_q + 1'b1;
      end
      if (bypass || read_issue) begin
        issue_q <= issue_q + 1'b1;
      end
      if (release_head) begin
        release_q <= release_q + 1'b1;
      end
      fetch_valid_q <= {fetch_valid_q[READ_DELAY-2:0], read_issue};
      room_q        <= unfetched <= (INDEX_BITS+1)'(DEPTH - 4);
      pat_valid_q   <= release_head || (pat_valid_q && !pat_ready);
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot_q <= {fetch_slot_q[READ_DELAY-2:0], issue_slot};
  end

  // a sent patch is told to the ingest window from a register, since pat_ready arrives late at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_sent_q <= 1'b0;
    end else begin
      patch_sent_q <= pat_valid_q && pat_ready;
    end
  end

  // output register, held while pat_ready is 0
  always_ff @(posedge clk) begin
    if (release_head) begin
      pat_data_q <= head_patch;
    end
  end

  assign room       = room_q;
  assign pat_valid  = pat_valid_q;
  assign pat_data   = pat_data_q;
  assign patch_sent = patch_sent_q;
  assign empty      = (write_q == release_q) && !pat_valid_q;

endmodule
