module ddu_bank
  import ddu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   dsp_valid,
  input  logic [KEY_BITS-1:0]    dsp_key,
  input  logic [LEN_BITS-1:0]    dsp_len,
  input  logic [SET_BITS-1:0]    dsp_set,
  output logic                   dsp_credit,

  output logic                   res_valid,
  output logic [HANDLE_BITS-1:0] res_handle,
  output logic                   res_inserted,
  output logic [WNUM_BITS-1:0]   res_wnum,
  input  logic                   res_credit,

  output logic                   alc_req,
  output logic                   alc_two,
  input  logic                   alc_gnt,
  input  logic [HANDLE_BITS-1:0] alc_handle,

  output logic                   wrq_valid,
  output logic [KEY_BITS-1:0]    wrq_key,
  output logic [LEN_BITS-1:0]    wrq_len,
  output logic [HANDLE_BITS-1:0] wrq_handle,
  input  logic                   wrq_credit,

  input  logic                   ctl_clear,
  input  logic                   ctl_bist_start,
  output logic                   ctl_busy,
  output logic                   ctl_idle,
  output logic                   ctl_bist_done,
  output logic [BANK_RAMS-1:0]   ctl_bist_fail,
  output logic [2:0]             ctl_parity_errors,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int ENTRIES      = 8;
  localparam int ENTRY_BITS   = 3;
  localparam int RESULT_DEPTH = 8;
  localparam int RESULT_BITS  = 3;
  localparam int FIFO_BITS    = 3;
  localparam int TOKEN_BITS   = 4;
  localparam int LOOKUP_BITS  = KEY_BITS + LEN_BITS + SET_BITS;
  localparam int RAMS         = WAYS + 1;

  function automatic logic [ENTRY_BITS-1:0] first_entry(input logic [ENTRIES-1:0] vector);
    first_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        first_entry = ENTRY_BITS'(e);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] first_onehot(input logic [ENTRIES-1:0] vector);
    first_onehot = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        first_onehot = ENTRIES'(1) << e;
      end
    end
  endfunction

  function automatic logic [ENTRY_BITS:0] count_entries(input logic [ENTRIES-1:0] vector);
    count_entries = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count_entries = count_entries + {{ENTRY_BITS{1'b0}}, vector[e]};
    end
  endfunction

  // port registers
  logic                   dsp_valid_q;
  logic [KEY_BITS-1:0]    dsp_key_q;
  logic [LEN_BITS-1:0]    dsp_len_q;
  logic [SET_BITS-1:0]    dsp_set_q;
  logic                   res_credit_q;
  logic                   alc_gnt_q;
  logic [HANDLE_BITS-1:0] alc_handle_q;
  logic                   wrq_credit_q;
  logic                   ctl_clear_q;
  logic                   ctl_bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid_q      <= 1'b0;
      res_credit_q     <= 1'b0;
      alc_gnt_q        <= 1'b0;
      wrq_credit_q     <= 1'b0;
      ctl_clear_q      <= 1'b0;
      ctl_bist_start_q <= 1'b0;
    end else begin
      dsp_valid_q      <= dsp_valid;
      res_credit_q     <= res_credit;
      alc_gnt_q        <= alc_gnt;
      wrq_credit_q     <= wrq_credit;
      ctl_clear_q      <= ctl_clear;
      ctl_bist_start_q <= ctl_bist_start;
    end
  end

  always_ff @(posedge clk) begin
    dsp_key_q    <= dsp_key;
    dsp_len_q    <= dsp_len;
    dsp_set_q    <= dsp_set;
    alc_handle_q <= alc_handle;
  end

  // signals shared by the stages
  logic                              clear_active;
  logic [SET_BITS-1:0]               clear_address;
  logic                              clear_start;

  logic [ENTRIES-1:0]                entry_live;
  logic [ENTRIES-1:0]                entry_pending;
  logic [ENTRIES-1:0]                entry_granted;
  logic [ENTRIES-1:0]                entry_release;
  logic [ENTRIES-1:0][KEY_BITS-1:0]  entry_key;
  logic [ENTRIES-1:0][LEN_BITS-1:0]  entry_len;
  logic [ENTRIES-1:0][SET_BITS-1:0]  entry_set;
  logic [ENTRIES-1:0][WAY_BITS-1:0]  entry_way;
  logic [ENTRIES-1:0][META_BITS-1:0] entry_base;
  logic [ENTRIES-1:0][WAYS-1:0]      entry_good;
  logic [ENTRIES-1:0][HANDLE_BITS-1:0] entry_handle;
  logic [ENTRIES-1:0][WNUM_BITS-1:0] entry_wnum;

  logic                              write_q;
  logic [ENTRY_BITS-1:0]             write_entry_q;
  logic [SET_BITS-1:0]               write_set_q;
  logic [WAY_BITS-1:0]               write_way_q;
  logic [META_BITS-1:0]              write_word_q;
  logic [WAYS-1:0]                   write_good_q;

  logic [TOKEN_BITS-1:0]             entry_tokens;
  logic [TOKEN_BITS-1:0]             result_tokens;
  logic [ENTRIES-1:0]                allocate_vector;
  logic [WNUM_BITS-1:0]              write_count;
  logic [ENTRY_BITS-1:0]             grant_entry;
  logic                              grant_follows;
  logic [SET_BITS-1:0]               grant_set;
  logic                              grant_store;

  logic                              outcome_valid;
  logic                              outcome_stall;
  logic                              outcome_miss;
  logic                              outcome_entry_hit;
  logic [ENTRY_BITS-1:0]             outcome_entry;
  logic [ENTRIES-1:0]                outcome_select;
  logic [SET_BITS-1:0]               outcome_set;
  logic                              outcome_two;
  logic [WAYS-1:0]                   outcome_way_hit;
  logic [WAYS-1:0][HANDLE_BITS-1:0]  outcome_way_handle;
  logic [HANDLE_BITS-1:0]            outcome_handle;
  logic [WNUM_BITS-1:0]              outcome_wnum;

  // input fifo
  logic                   head_valid;
  logic [LOOKUP_BITS-1:0] head_data;
  logic [KEY_BITS-1:0]    head_key;
  logic [LEN_BITS-1:0]    head_len;
  logic [SET_BITS-1:0]    head_set;
  logic                   issue;

  ddu_bank_fifo #(
    .DEPTH      (BANK_FIFO_DEPTH),
    .INDEX_BITS (FIFO_BITS),
    .WIDTH      (LOOKUP_BITS)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (dsp_valid_q),
    .push_data  ({dsp_key_q, dsp_len_q, dsp_set_q}),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign head_key = head_data[LOOKUP_BITS-1 -: KEY_BITS];
  assign head_len = head_data[SET_BITS +: LEN_BITS];
  assign head_set = head_data[SET_BITS-1:0];

  // read issue and replay control
  logic                read_valid;
  logic                read_stale;
  logic [KEY_BITS-1:0] read_key;
  logic [LEN_BITS-1:0] read_len;
  logic [SET_BITS-1:0] read_set;
  logic [ENTRIES-1:0]  read_visible;

  logic                capture_valid;
  logic                capture_stale;
  logic [KEY_BITS-1:0] capture_key;
  logic [LEN_BITS-1:0] capture_len;
  logic [SET_BITS-1:0] capture_set;
  logic [ENTRIES-1:0]  capture_visible;
  logic                capture_forward_valid;
  logic [ENTRY_BITS-1:0] capture_forward_entry;
  logic                capture_snoop;

  logic                compare_valid;
  logic                compare_stale;
  logic [KEY_BITS-1:0] compare_key;
  logic [LEN_BITS-1:0] compare_len;
  logic [3:0]          compare_len_m1;
  logic [SET_BITS-1:0] compare_set;
  logic [ENTRIES-1:0]  compare_visible;
  logic                compare_forward_valid;
  logic [ENTRY_BITS-1:0] compare_forward_entry;
  logic                compare_snoop;
  logic [ENTRIES-1:0]  compare_match;
  logic                compare_ahead;

  logic                replay_q;
  logic [1:0]          phase_q;
  logic                stale_q;
  logic                replay;
  logic                reissue;
  logic                read_fire;
  logic [SET_BITS-1:0] sram_read_set;
  logic                compare;

  // A lookup that waits at the outcome stage for a way sends the lookups behind it round the pipeline again,
  // so they read the SRAM after its insert is in the table. Each of them is read again as it passes the
  // compare stage, or marked stale when it cannot be. The ring is back in order every third cycle, so normal
  // issue resumes only then, and only when no stale lookup is left.
  assign replay    = outcome_stall | (replay_q & !((phase_q == 2'd0) & !stale_q));
  assign reissue   = replay & compare_valid & !outcome_stall & !write_q;
  assign issue     = !replay & head_valid & (entry_tokens != '0) & (result_tokens != '0) & !write_q & !clear_active;
  assign read_fire = issue | reissue;
  assign sram_read_set = replay ? compare_set : head_set;
  assign compare   = compare_valid & !compare_stale & !replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_stale    <= 1'b0;
      capture_valid <= 1'b0;
      capture_stale <= 1'b0;
      compare_valid <= 1'b0;
      compare_stale <= 1'b0;
      replay_q      <= 1'b0;
      phase_q       <= 2'd0;
      stale_q       <= 1'b0;
    end else begin
      read_valid    <= replay ? compare_valid : issue;
      read_stale    <= replay & !reissue;
      capture_valid <= read_valid;
      capture_stale <= read_stale;
      compare_valid <= capture_valid;
      compare_stale <= capture_stale;
      replay_q      <= replay;
      phase_q       <= (!replay || (phase_q == 2'd2)) ? 2'd0 : phase_q + 2'd1;
      stale_q       <= (replay & compare_valid & !reissue) | (read_valid & read_stale) | (capture_valid & capture_stale);
    end
  end

  // lookup stages
  // The visible set of a lookup holds the entries not yet written at its read and every entry allocated since.
  assign capture_snoop = write_q & (write_set_q == capture_set);

  always_ff @(posedge clk) begin
    read_key     <= replay ? compare_key : head_key;
    read_len     <= replay ? compare_len : head_len;
    read_set     <= sram_read_set;
    read_visible <= entry_pending | allocate_vector;

    capture_key           <= read_key;
    capture_len           <= read_len;
    capture_set           <= read_set;
    capture_visible       <= read_visible | allocate_vector;
    capture_forward_valid <= write_q & (write_set_q == read_set);
    capture_forward_entry <= write_entry_q;

    compare_key           <= capture_key;
    compare_len           <= capture_len;
    compare_len_m1        <= capture_len[3:0] - 4'd1;
    compare_set           <= capture_set;
    compare_visible       <= capture_visible | allocate_vector;
    compare_forward_valid <= capture_forward_valid | capture_snoop;
    compare_forward_entry <= capture_snoop ? write_entry_q : capture_forward_entry;
    compare_snoop         <= grant_store & (grant_set == capture_set);
    compare_ahead         <= (capture_set == compare_set) & (capture_len == compare_len) & (capture_key == compare_key);
    for (int e = 0; e < ENTRIES; e++) begin
      compare_match[e] <= (capture_set == entry_set[e]) & (capture_len == entry_len[e]) & (capture_key == entry_key[e]);
    end
  end

  // sram wrappers
  logic                          bist_select;
  logic                          bist_busy;
  logic                          bist_done;
  logic [RAMS-1:0]               bist_fail;
  logic                          bist_ce;
  logic                          bist_we;
  logic [SET_BITS-1:0]           bist_addr;
  logic [KEY_BITS-1:0]           bist_wdata;
  logic [RAMS-1:0][KEY_BITS-1:0] bist_rdata;

  logic [WAYS-1:0]               key_ce;
  logic [WAYS-1:0]               key_we;
  logic [SET_BITS-1:0]           key_addr;
  logic [KEY_BITS-1:0]           write_key;
  logic [WAYS-1:0][KEY_BITS-1:0] key_rdata;
  logic                          meta_ce;
  logic                          meta_we;
  logic [SET_BITS-1:0]           meta_addr;
  logic [META_BITS-1:0]          meta_wdata;
  logic [META_BITS-1:0]          meta_rdata;

  logic [ENTRIES-1:0]            key_select;
  logic [ENTRIES-1:0]            wrq_select;
  logic                          wrq_pending;
  logic [ENTRY_BITS-1:0]         wrq_head;
  logic [ENTRY_BITS-1:0]         wrq_next;

  // the key write and the arena write share one read of the entry keys, picked by a one-hot register
  always_ff @(posedge clk) begin
    key_select <= ENTRIES'(1) << (grant_store ? grant_entry : wrq_next);
    wrq_select <= ENTRIES'(1) << wrq_next;
  end

  always_comb begin
    write_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_key = write_key | (entry_key[e] & {KEY_BITS{key_select[e]}});
    end
  end

  assign key_addr = write_q ? write_set_q : sram_read_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_key_command
    assign key_ce[w] = read_fire | (write_q & (write_way_q == WAY_BITS'(w)));
    assign key_we[w] = write_q & (write_way_q == WAY_BITS'(w));
  end

  assign meta_ce    = read_fire | write_q | clear_active;
  assign meta_we    = write_q | clear_active;
  assign meta_addr  = clear_active ? clear_address : key_addr;
  assign meta_wdata = clear_active ? '0 : write_word_q;

  ddu_sram_256x128 u_key0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_sel   (bist_select),
    .func_ce    (key_ce[0]),
    .func_we    (key_we[0]),
    .func_addr  (key_addr),
    .func_wdata (write_key),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (key_rdata[0])
  );

  ddu_sram_256x128 u_key1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_sel   (bist_select),
    .func_ce    (key_ce[1]),
    .func_we    (key_we[1]),
    .func_addr  (key_addr),
    .func_wdata (write_key),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (key_rdata[1])
  );

  if (WAYS > 2) begin : g_key2
    ddu_sram_256x128 u_key2 (
      .clk        (clk),
      .rst_n      (rst_n),
      .bist_sel   (bist_select),
      .func_ce    (key_ce[2]),
      .func_we    (key_we[2]),
      .func_addr  (key_addr),
      .func_wdata (write_key),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (key_rdata[2])
    );
  end

  if (WAYS > 3) begin : g_key3
    ddu_sram_256x128 u_key3 (
      .clk        (clk),
      .rst_n      (rst_n),
      .bist_sel   (bist_select),
      .func_ce    (key_ce[3]),
      .func_we    (key_we[3]),
      .func_addr  (key_addr),
      .func_wdata (write_key),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (key_rdata[3])
    );
  end

  ddu_sram_256x128 u_meta (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_sel   (bist_select),
    .func_ce    (meta_ce),
    .func_we    (meta_we),
    .func_addr  (meta_addr),
    .func_wdata (meta_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (meta_rdata)
  );

  // compare, one block per way beside its macro
  logic [WAYS-1:0]                  way_hit;
  logic [WAYS-1:0]                  way_good;
  logic [WAYS-1:0]                  way_parity_error;
  logic [WAYS-1:0][HANDLE_BITS-1:0] way_handle;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ddu_bank_way_compare u_compare (
      .stored_key    (key_rdata[w]),
      .stored_meta   (meta_rdata[META_WAY_BITS*w +: 27]),
      .lookup_key    (compare_key),
      .lookup_len_m1 (compare_len_m1),
      .hit           (way_hit[w]),
      .good          (way_good[w]),
      .parity_error  (way_parity_error[w]),
      .handle        (way_handle[w])
    );
  end

  logic [ENTRIES-1:0]     entry_match;
  logic                   ahead_hit;
  logic                   entry_hit;
  logic                   sram_hit;
  logic                   miss;
  logic [ENTRY_BITS-1:0]  hit_entry;
  logic [ENTRIES-1:0]     hit_select;
  logic [ENTRIES-1:0]     free_select;
  logic [ENTRIES-1:0]     reserved_vector;
  logic [ENTRIES-1:0]     free_vector;
  logic [ENTRY_BITS-1:0]  free_entry;
  logic [ENTRIES-1:0]     preload_vector;
  logic [META_BITS-1:0]   preload_meta;
  logic [WAYS-1:0]        preload_good;
  logic [ENTRIES-1:0]     compare_pending;
  logic                   outcome_same_set;
  logic                   compare_full;
  logic [2:0]             parity_count;

  assign entry_match = entry_live & compare_visible & compare_match;
  assign ahead_hit   = compare_ahead & outcome_valid & outcome_miss;
  assign entry_hit   = (|entry_match) | ahead_hit;
  assign sram_hit    = |way_hit;
  assign miss        = !entry_hit & !sram_hit;
  assign hit_entry   = ahead_hit ? outcome_entry : first_entry(entry_match);
  assign hit_select  = ahead_hit ? outcome_select : first_onehot(entry_match);

  always_comb begin
    parity_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      parity_count = parity_count + {2'b0, way_parity_error[w]};
    end
  end

  // every compare loads its key into a free entry, so a miss is already in place at the outcome stage
  assign reserved_vector = outcome_select & {ENTRIES{outcome_valid & outcome_miss}};
  assign free_vector     = ~entry_live & ~reserved_vector;
  assign free_entry      = first_entry(free_vector);
  assign free_select     = first_onehot(free_vector);
  assign preload_vector  = free_select & {ENTRIES{compare}};

  // committed meta, the sram word or the newest meta written to the set since the read
  assign preload_meta  = compare_snoop ? write_word_q :
                         compare_forward_valid ? entry_base[compare_forward_entry] : meta_rdata;
  assign preload_good  = compare_snoop ? write_good_q :
                         compare_forward_valid ? entry_good[compare_forward_entry] : way_good;

  // all ways of the set pending, counting the insert that the outcome stage makes now
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      compare_pending[e] = entry_pending[e] & (entry_set[e] == compare_set);
    end
  end

  assign outcome_same_set = outcome_valid & outcome_miss & !outcome_stall & (outcome_set == compare_set);
  assign compare_full     = (count_entries(compare_pending) + {{ENTRY_BITS{1'b0}}, outcome_same_set}) >= (ENTRY_BITS+1)'(WAYS);

  // outcome stage
  logic [ENTRIES-1:0]     outcome_pending;
  logic [WAYS-1:0]        outcome_ways;
  logic                   outcome_full;
  logic [WAY_BITS-1:0]    round_robin;
  logic                   victim_found;
  logic [WAY_BITS-1:0]    victim_way;
  logic                   allocate;
  logic                   result_push;
  logic                   result_pop;
  logic                   results_empty;
  logic                   push_ready;
  logic [HANDLE_BITS-1:0] push_handle;
  logic [WNUM_BITS-1:0]   push_wnum;
  logic                   order_valid;
  logic                   grant_refused;
  logic [WNUM_BITS-1:0]   grant_wnum;
  logic                   target_granted;
  logic                   target_grant_now;
  logic [WAYS-1:0]        target_good;
  logic [HANDLE_BITS-1:0] target_handle;
  logic [WNUM_BITS-1:0]   target_wnum;
  logic [ENTRIES-1:0]     grant_select;
  logic                   grant_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_stall <= 1'b0;
    end else if (compare) begin
      outcome_valid <= 1'b1;
      outcome_stall <= miss & compare_full;
    end else if (outcome_valid && outcome_stall) begin
      outcome_stall <= outcome_full;
    end else begin
      outcome_valid <= 1'b0;
      outcome_stall <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      outcome_miss       <= miss;
      outcome_entry_hit  <= entry_hit;
      outcome_entry      <= miss ? free_entry : hit_entry;
      outcome_select     <= miss ? free_select : hit_select;
      outcome_set        <= compare_set;
      outcome_two        <= compare_len > LEN_BITS'(GRANULE_BYTES);
      outcome_way_hit    <= way_hit;
      outcome_way_handle <= way_handle;
      outcome_wnum       <= write_count;
    end
  end

  always_comb begin
    outcome_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      outcome_pending[e] = entry_pending[e] & (entry_set[e] == outcome_set);
      if (outcome_pending[e]) begin
        outcome_ways = outcome_ways | (WAYS'(1) << entry_way[e]);
      end
    end
  end

  assign outcome_full = count_entries(outcome_pending) >= (ENTRY_BITS+1)'(WAYS);

  // the handles of all ways travel to the outcome register early, so only the hit bits are late
  always_comb begin
    outcome_handle = '0;
    for (int w = 0; w < WAYS; w++) begin
      outcome_handle = outcome_handle | (outcome_way_handle[w] & {HANDLE_BITS{outcome_way_hit[w]}});
    end
  end

  // the entry of the outcome, picked by a one-hot register
  always_comb begin
    target_granted = 1'b0;
    target_good    = '0;
    target_handle  = '0;
    target_wnum    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      target_granted = target_granted | (entry_granted[e] & outcome_select[e]);
      target_good    = target_good | (entry_good[e] & {WAYS{outcome_select[e]}});
      target_handle  = target_handle | (entry_handle[e] & {HANDLE_BITS{outcome_select[e]}});
      target_wnum    = target_wnum | (entry_wnum[e] & {WNUM_BITS{outcome_select[e]}});
    end
  end

  ddu_bank_victim u_victim (
    .pending (outcome_ways),
    .good    (target_good),
    .pointer (round_robin),
    .found   (victim_found),
    .way     (victim_way)
  );

  assign allocate        = outcome_valid & outcome_miss & !outcome_stall;
  assign allocate_vector = outcome_select & {ENTRIES{allocate}};
  assign result_push     = outcome_valid & !outcome_stall;

  // the round-robin pointer moves on at every insert that is granted space, in any set
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      round_robin <= '0;
    end else if (grant_store) begin
      round_robin <= (round_robin == WAY_BITS'(WAYS - 1)) ? '0 : round_robin + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alc_req <= 1'b0;
      alc_two <= 1'b0;
    end else begin
      alc_req <= allocate;
      alc_two <= allocate & outcome_two;
    end
  end

  // outcome into the result queue
  // A hit on an insert that still waits for its grant takes the handle when the grant arrives.
  assign target_grant_now = alc_gnt_q & |(grant_select & outcome_select);

  always_comb begin
    if (outcome_miss) begin
      push_ready  = 1'b0;
      push_handle = alc_handle_q;
      push_wnum   = grant_wnum;
    end else if (outcome_entry_hit) begin
      push_ready  = target_granted | target_grant_now;
      push_handle = target_granted ? target_handle : alc_handle_q;
      push_wnum   = target_granted ? target_wnum : grant_wnum;
    end else begin
      push_ready  = 1'b1;
      push_handle = outcome_handle;
      push_wnum   = outcome_wnum;
    end
  end

  ddu_bank_results #(
    .DEPTH      (RESULT_DEPTH),
    .INDEX_BITS (RESULT_BITS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (result_push),
    .push_ready    (push_ready),
    .push_entry    (outcome_entry),
    .push_insert   (outcome_miss),
    .push_handle   (push_handle),
    .push_wnum     (push_wnum),
    .grant         (alc_gnt_q),
    .grant_entry   (grant_entry),
    .grant_handle  (alc_handle_q),
    .grant_refused (grant_refused),
    .grant_wnum    (grant_wnum),
    .credit        (res_credit_q),
    .pop           (result_pop),
    .empty         (results_empty),
    .res_valid     (res_valid),
    .res_handle    (res_handle),
    .res_inserted  (res_inserted),
    .res_wnum      (res_wnum)
  );

  // each issued lookup reserves an entry and a result slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tokens  <= TOKEN_BITS'(ENTRIES);
      result_tokens <= TOKEN_BITS'(RESULT_DEPTH);
    end else begin
      entry_tokens  <= entry_tokens - {{(TOKEN_BITS-1){1'b0}}, issue}
                       + {{(TOKEN_BITS-1){1'b0}}, result_push & !outcome_miss}
                       + count_entries(entry_release);
      result_tokens <= result_tokens - {{(TOKEN_BITS-1){1'b0}}, issue}
                       + {{(TOKEN_BITS-1){1'b0}}, result_pop};
    end
  end

  // grants in request order
  // Each insert notes whether the insert granted before it has the same set, for the meta word below.
  logic [SET_BITS-1:0] last_set;
  logic                outcome_follows;

  assign outcome_follows = outcome_set == last_set;

  always_ff @(posedge clk) begin
    if (allocate) begin
      last_set <= outcome_set;
    end
  end

  logic [ENTRY_BITS-1:0] order_next_entry;
  logic                  order_next_follows;

  ddu_bank_index_fifo #(
    .DEPTH      (ENTRIES),
    .INDEX_BITS (ENTRY_BITS),
    .WIDTH      (ENTRY_BITS + 1)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (allocate),
    .push_data  ({outcome_entry, outcome_follows}),
    .pop        (alc_gnt_q),
    .valid      (order_valid),
    .head       ({grant_entry, grant_follows}),
    .head_next  ({order_next_entry, order_next_follows})
  );

  // one-hot copy of the head, so that the wide reads of the granted entry need no decode
  always_ff @(posedge clk) begin
    grant_select <= ENTRIES'(1) << order_next_entry;
    grant_chain  <= grant_store & order_next_follows;
  end

  assign grant_refused = alc_handle_q == '0;
  assign grant_store   = alc_gnt_q & !grant_refused;
  assign grant_wnum    = write_count + {{(WNUM_BITS-1){1'b0}}, grant_store};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= grant_wnum;
    end
  end

  // meta word of a granted insert: its own way merged into its base, which misses the write of this cycle
  // when the insert granted just before it has the same set
  logic [WAY_BITS-1:0]      grant_way;
  logic [3:0]               grant_len_m1;
  logic [META_BITS-1:0]     grant_base;
  logic [WAYS-1:0]          grant_good;
  meta_way_t                grant_field;
  logic [META_BITS-1:0]     grant_word;
  logic                     word_clock;

  logic [LEN_BITS-1:0]      grant_len;
  logic [META_BITS-1:0]     granted_base;
  logic [WAYS-1:0]          granted_good;

  always_comb begin
    grant_set    = '0;
    grant_way    = '0;
    grant_len    = '0;
    granted_base = '0;
    granted_good = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      grant_set    = grant_set | (entry_set[e] & {SET_BITS{grant_select[e]}});
      grant_way    = grant_way | (entry_way[e] & {WAY_BITS{grant_select[e]}});
      grant_len    = grant_len | (entry_len[e] & {LEN_BITS{grant_select[e]}});
      granted_base = granted_base | (entry_base[e] & {META_BITS{grant_select[e]}});
      granted_good = granted_good | (entry_good[e] & {WAYS{grant_select[e]}});
    end
  end

  assign grant_len_m1 = grant_len[3:0] - 4'd1;
  assign grant_base   = grant_chain ? write_word_q : granted_base;
  assign grant_good   = grant_chain ? write_good_q : granted_good;

  assign grant_field.valid  = 1'b1;
  assign grant_field.len_m1 = grant_len_m1;
  assign grant_field.handle = alc_handle_q;
  assign grant_field.parity = ^{1'b1, grant_len_m1, alc_handle_q};

  always_comb begin
    grant_word = grant_base;
    for (int w = 0; w < WAYS; w++) begin
      if (grant_way == WAY_BITS'(w)) begin
        grant_word[META_WAY_BITS*w +: META_WAY_BITS] = {5'b0, grant_field};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= grant_store;
    end
  end

  always_ff @(posedge clk) begin
    write_entry_q <= grant_entry;
    write_set_q   <= grant_set;
    write_way_q   <= grant_way;
  end

  ddu_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (alc_gnt_q),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_word_q <= grant_word;
    write_good_q <= grant_good | (WAYS'(1) << grant_way);
  end

  // arena writes
  logic                  wrq_send;
  logic [2:0]            write_credits;
  logic                  wrq_clock;

  ddu_bank_index_fifo #(
    .DEPTH      (ENTRIES),
    .INDEX_BITS (ENTRY_BITS)
  ) u_writes (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (grant_store),
    .push_data  (grant_entry),
    .pop        (wrq_send),
    .valid      (wrq_pending),
    .head       (wrq_head),
    .head_next  (wrq_next)
  );

  assign wrq_send = wrq_pending & (write_credits != '0) & (!write_q | (write_entry_q == wrq_head));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credits <= 3'(WRITE_CREDITS);
      wrq_valid     <= 1'b0;
    end else begin
      write_credits <= write_credits + {2'b0, wrq_credit_q} - {2'b0, wrq_send};
      wrq_valid     <= wrq_send;
    end
  end

  ddu_clock_gate u_wrq_gate (
    .clk     (clk),
    .enable  (wrq_send),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (wrq_clock)
  );

  logic [LEN_BITS-1:0]    wrq_entry_len;
  logic [HANDLE_BITS-1:0] wrq_entry_handle;

  always_comb begin
    wrq_entry_len    = '0;
    wrq_entry_handle = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      wrq_entry_len    = wrq_entry_len | (entry_len[e] & {LEN_BITS{wrq_select[e]}});
      wrq_entry_handle = wrq_entry_handle | (entry_handle[e] & {HANDLE_BITS{wrq_select[e]}});
    end
  end

  always_ff @(posedge wrq_clock) begin
    wrq_key    <= write_key;
    wrq_len    <= wrq_entry_len;
    wrq_handle <= wrq_entry_handle;
  end

  // in-flight table
  logic [ENTRIES-1:0] held;

  assign held = (read_visible & {ENTRIES{read_valid}})
              | (capture_visible & {ENTRIES{capture_valid}})
              | (compare_visible & {ENTRIES{compare_valid}});

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ddu_bank_entry u_entry (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .preload       (preload_vector[e]),
      .preload_key   (compare_key),
      .preload_len   (compare_len),
      .preload_set   (compare_set),
      .preload_meta  (preload_meta),
      .preload_good  (preload_good),
      .reserved      (reserved_vector[e]),
      .allocate      (allocate_vector[e]),
      .allocate_way  (victim_way),
      .grant         (alc_gnt_q && (grant_entry == ENTRY_BITS'(e))),
      .grant_handle  (alc_handle_q),
      .grant_refused (grant_refused),
      .grant_wnum    (grant_wnum),
      .write_valid   (write_q),
      .write_set     (write_set_q),
      .write_word    (write_word_q),
      .write_good    (write_good_q),
      .written       (write_q && (write_entry_q == ENTRY_BITS'(e))),
      .sent          (wrq_send && (wrq_head == ENTRY_BITS'(e))),
      .held          (held[e]),
      .live          (entry_live[e]),
      .pending       (entry_pending[e]),
      .granted       (entry_granted[e]),
      .release_now   (entry_release[e]),
      .key           (entry_key[e]),
      .len           (entry_len[e]),
      .set           (entry_set[e]),
      .way           (entry_way[e]),
      .base          (entry_base[e]),
      .good          (entry_good[e]),
      .handle        (entry_handle[e]),
      .wnum          (entry_wnum[e])
    );
  end

  // table clear after reset, on request and after bist
  logic bist_done_q;
  logic bist_end;

  assign bist_end    = bist_done & !bist_done_q;
  assign clear_start = ctl_clear_q | bist_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == SET_BITS'(SETS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  // memory bist
  for (genvar w = 0; w < WAYS; w++) begin : g_bist_rdata
    assign bist_rdata[w] = key_rdata[w];
  end
  assign bist_rdata[WAYS] = meta_rdata;

  ddu_mbist #(
    .RAMS       (RAMS),
    .ADDR_BITS  (SET_BITS),
    .DATA_BITS  (KEY_BITS),
    .WORDS      (SETS),
    .READ_DELAY (3)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (ctl_bist_start_q),
    .select    (bist_select),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_addr),
    .ram_wdata (bist_wdata),
    .rdata     (bist_rdata)
  );

  // status outputs, fail bits of missing key ways at 0
  logic [BANK_RAMS-1:0] fail_bits;

  always_comb begin
    fail_bits                = '0;
    fail_bits[WAYS-1:0]      = bist_fail[WAYS-1:0];
    fail_bits[BANK_RAMS-1]   = bist_fail[WAYS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_q       <= 1'b0;
      dsp_credit        <= 1'b0;
      ctl_busy          <= 1'b1;
      ctl_idle          <= 1'b0;
      ctl_bist_done     <= 1'b0;
      ctl_bist_fail     <= '0;
      ctl_parity_errors <= '0;
    end else begin
      bist_done_q       <= bist_done;
      dsp_credit        <= issue;
      ctl_busy          <= clear_active | clear_start | bist_busy | ctl_bist_start_q;
      ctl_idle          <= !(head_valid | read_valid | capture_valid | compare_valid | outcome_valid
                             | !results_empty | (|entry_live) | res_valid | alc_req | wrq_valid);
      ctl_bist_done     <= bist_done;
      ctl_bist_fail     <= fail_bits;
      ctl_parity_errors <= compare ? parity_count : 3'd0;
    end
  end

  assign scan_out = '0;

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_fire && write_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(clear_active && (read_fire || write_q)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(compare && (free_vector == '0)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(allocate && !victim_found));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(alc_gnt_q && !order_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(alc_gnt_q && (grant_select != (ENTRIES'(1) << grant_entry))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(alc_gnt_q && (grant_chain != (write_q & grant_follows))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(wrq_pending && (wrq_select != (ENTRIES'(1) << wrq_head))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(outcome_valid && (outcome_miss || outcome_entry_hit) && (outcome_select != (ENTRIES'(1) << outcome_entry))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_credits <= 3'(WRITE_CREDITS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(outcome_stall && !outcome_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stale_q == ((read_valid & read_stale) | (capture_valid & capture_stale) | (compare_valid & compare_stale)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    entry_tokens == count_entries(~entry_live)
      - {{ENTRY_BITS{1'b0}}, read_valid} - {{ENTRY_BITS{1'b0}}, capture_valid}
      - {{ENTRY_BITS{1'b0}}, compare_valid} - {{ENTRY_BITS{1'b0}}, outcome_valid});

endmodule
