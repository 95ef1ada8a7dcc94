module ddu_reassembler
  import ddu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    res_valid,
  input  logic [BANKS-1:0][HANDLE_BITS-1:0]   res_handle,
  input  logic [BANKS-1:0]                    res_inserted,
  input  logic [BANKS-1:0][WNUM_BITS-1:0]     res_wnum,
  output logic [BANKS-1:0]                    res_credit,
  input  logic                                slot_valid,
  input  logic [SLOT_BITS+BANK_BITS:0]        slot_entry,
  output logic                                slot_pop,
  input  logic                                queue_room,
  output logic                                merge_valid,
  output logic [PATCH_BITS-1:0]               merge_patch,
  output logic [BANK_BITS-1:0]                merge_bank,
  output logic [WNUM_BITS-1:0]                merge_wnum,
  output logic                                ev_hit,
  output logic                                ev_insert,
  output logic                                ev_null,
  output logic                                ev_bad_length,
  output logic                                results_empty
);

  localparam int RESULT_BITS = HANDLE_BITS + 1 + WNUM_BITS;
  localparam int INDEX_BITS  = $clog2(RESULT_CREDITS);

  logic [BANKS-1:0][RESULT_BITS-1:0] head;
  logic [BANKS-1:0]                  nonempty;
  logic [BANKS-1:0]                  band_busy;
  logic [BANKS-1:0]                  pop;
  logic [BANKS-1:0]                  credit_q;

  logic                   head_bad;
  logic [BANK_BITS-1:0]   head_bank;
  logic [RESULT_BITS-1:0] result;
  logic [HANDLE_BITS-1:0] handle;
  logic                   inserted;
  logic                   take;
  logic                   merge_clk;
  logic                   merge_valid_q;
  logic [PATCH_BITS-1:0]  merge_patch_q;
  logic [BANK_BITS-1:0]   merge_bank_q;
  logic [WNUM_BITS-1:0]   merge_wnum_q;
  logic                   hit_q;
  logic                   insert_q;
  logic                   null_q;
  logic                   merge_bad_q;
  logic                   merge_inserted_q;
  logic                   merge_null;
  logic                   bad_length_q;

  // band register and result FIFO of each bank
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic                                       band_valid_q;
    logic [RESULT_BITS-1:0]                     band_result_q;
    logic [INDEX_BITS:0]                        write_q;
    logic [INDEX_BITS:0]                        read_q;
    logic [RESULT_CREDITS-1:0][RESULT_BITS-1:0] entries;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        band_valid_q <= 1'b0;
      end else begin
        band_valid_q <= res_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      band_result_q <= {res_handle[k], res_inserted[k], res_wnum[k]};
    end

    for (genvar i = 0; i < RESULT_CREDITS; i++) begin : g_entry
      logic                   entry_clk;
      logic [RESULT_BITS-1:0] entry_q;

      ddu_clock_gate u_gate (
        .clk     (clk),
        .enable  (band_valid_q && (write_q[INDEX_BITS-1:0] == INDEX_BITS'(i))),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= band_result_q;
      end

      assign entries[i] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= '0;
        read_q  <= '0;
      end else begin
        if (band_valid_q) begin
          write_q <= write_q + 1'b1;
        end
        if (pop[k]) begin
          read_q <= read_q + 1'b1;
        end
      end
    end

    assign head[k]      = entries[read_q[INDEX_BITS-1:0]];
    assign nonempty[k]  = write_q != read_q;
    assign band_busy[k] = band_valid_q || nonempty[k];
  end

  // take the oldest slot with its bank's oldest result, or a bad length alone
  assign head_bad  = slot_entry[SLOT_BITS+BANK_BITS];
  assign head_bank = slot_entry[SLOT_BITS +: BANK_BITS];
  assign take      = slot_valid && queue_room && (head_bad || nonempty[head_bank]);
  assign slot_pop  = take;

  for (genvar k = 0; k < BANKS; k++) begin : g_pop
    assign pop[k] = take && !head_bad && (head_bank == BANK_BITS'(k));
  end

  assign result   = head[head_bank];
  assign handle   = head_bad ? '0 : result[RESULT_BITS-1 -: HANDLE_BITS];
  assign inserted = result[WNUM_BITS];

  // merge register
  ddu_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (take),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_patch_q    <= {handle, slot_entry[SLOT_BITS-1:0]};
    merge_bank_q     <= head_bank;
    merge_wnum_q     <= result[WNUM_BITS-1:0];
    merge_bad_q      <= head_bad;
    merge_inserted_q <= inserted;
  end

  // the counters' events come from the merge register, a cycle late, to keep the handle compare off the take path
  assign merge_null = merge_patch_q[PATCH_BITS-1 -: HANDLE_BITS] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      credit_q      <= '0;
      hit_q         <= 1'b0;
      insert_q      <= 1'b0;
      null_q        <= 1'b0;
      bad_length_q  <= 1'b0;
    end else begin
      merge_valid_q <= take;
      credit_q      <= pop;
      hit_q         <= merge_valid_q && !merge_bad_q && !merge_null && !merge_inserted_q;
      insert_q      <= merge_valid_q && !merge_bad_q && !merge_null && merge_inserted_q;
      null_q        <= merge_valid_q && !merge_bad_q && merge_null;
      bad_length_q  <= merge_valid_q && merge_bad_q;
    end
  end

  assign res_credit    = credit_q;
  assign merge_valid   = merge_valid_q;
  assign merge_patch   = merge_patch_q;
  assign merge_bank    = merge_bank_q;
  assign merge_wnum    = merge_wnum_q;
  assign ev_hit        = hit_q;
  assign ev_insert     = insert_q;
  assign ev_null       = null_q;
  assign ev_bad_length = bad_length_q;
  assign results_empty = !(|band_busy);

endmodule
