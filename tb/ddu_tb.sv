`timescale 1ns/1ps

module ddu_tb;

  import ddu_tb_pkg::*;

  // run selection
  string test_name = "workload";
  int    seed = 1;
  bit    trace = 1'b0;
  bit    verbose = 1'b0;
  real   period_ns = 0.941;
  real   clk_high_ns = 0.470;
  real   clk_low_ns = 0.471;
  longint watchdog_cycles = 200000;
  int    errors = 0;

  // clocks and resets
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  bit     pclk_stopped = 1'b0;
  logic   apb_clock;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  logic   rst_n_pin;
  logic   presetn_pin;
  logic   test_mode_pin;
  longint cycle = 0;
  bit     reset_settled = 1'b0;
  int     rst_low_edges = 0;
  int     rst_high_edges = 0;
  int     preset_low_edges = 0;
  bit     apb_reset_acted = 1'b0;

  // design ports
  logic         fld_valid;
  logic         fld_ready;
  logic [175:0] fld_data;
  logic         pat_valid;
  logic         pat_ready;
  logic [63:0]  pat_data;
  logic [527:0] pay_in = '0;
  logic [527:0] pay_out;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  ddu_top dut (
    .clk           (clk),
    .rst_n         (rst_n_pin),
    .fld_valid     (fld_valid),
    .fld_ready     (fld_ready),
    .fld_data      (fld_data),
    .pat_valid     (pat_valid),
    .pat_ready     (pat_ready),
    .pat_data      (pat_data),
    .pay_in        (pay_in),
    .pay_out       (pay_out),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .pclk          (pclk),
    .presetn       (presetn_pin),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode_pin),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the runs drive these inputs from class tasks, and the simulator does not carry such writes into combinational
  // logic at once. A process passes them on to the pins and to the peers.
  initial forever begin
    rst_n_pin = rst_n;
    presetn_pin = presetn;
    test_mode_pin = test_mode;
    @(rst_n or presetn or test_mode);
  end

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // own generator, seeded by +seed alone
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int rand_range(int high, int low);
    if (high <= low) return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic int percent();
    return rand_range(99, 0);
  endfunction

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #(0.25);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // the start phase of pclk moves with the seed, so the crossings meet the clk edges at new points
  initial begin
    real phase_ns;
    void'($value$plusargs("seed=%d", seed));
    phase_ns = 1.0 + real'(seed % 97) * 0.0737;
    #(phase_ns);
    forever begin
      pclk = !pclk_stopped;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  // the design's own assertions and the rule on meta writes wait for the first reset to reach its registers: from a
  // random power-up state the flops behind the reset synchronizers hold reset inactive for their first edges
  initial begin
    $assertoff;
    wait (reset_settled && apb_reset_acted);
    $asserton;
    meta_rule(1'b1);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
      rst_high_edges <= 0;
      if (rst_low_edges >= 4) reset_settled <= 1'b1;
    end else begin
      rst_low_edges <= 0;
      rst_high_edges <= rst_high_edges + 1;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) preset_low_edges <= preset_low_edges + 1;
    else preset_low_edges <= 0;
    if (!presetn && preset_low_edges >= 4) apb_reset_acted <= 1'b1;
  end

  // in scan test the APB slave and the bench's master run on clk
  assign apb_clock = test_mode_pin ? clk : pclk;

  // ports held in reset. Reset reaches the logic through a synchronizer and two further flops, so outputs are
  // judged from the fifth edge. Scan test holds the resets inactive.
  always @(posedge clk) begin
    if (!rst_n && rst_low_edges >= 4 && test_mode === 1'b0) begin
      if (fld_ready !== 1'b0) fail("fld_ready is not 0 while rst_n is low");
      if (pat_valid !== 1'b0) fail("pat_valid is not 0 while rst_n is low");
      if (m_axi_awvalid !== 1'b0) fail("m_axi_awvalid is not 0 while rst_n is low");
      if (m_axi_wvalid !== 1'b0) fail("m_axi_wvalid is not 0 while rst_n is low");
      if (m_axi_bready !== 1'b0) fail("m_axi_bready is not 0 while rst_n is low");
    end
    if (rst_n && reset_settled && rst_high_edges >= 8) begin
      if (m_axi_bready !== 1'b1) fail("m_axi_bready is not 1 out of reset");
    end
  end

  // unlike the other outputs, PREADY and PSLVERR follow presetn at once, so they are judged at every edge of
  // either clock once the power-on reset has acted
  always @(posedge pclk or posedge clk) begin
    if (!presetn && (apb_reset_acted || preset_low_edges >= 4)) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b while presetn is low (%0.3f ns)", apb_pready, $realtime));
      if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr is %b while presetn is low (%0.3f ns)", apb_pslverr, $realtime));
    end
  end

  // meta writes leave the unused bits of every way's field at 0. BIST writes whole words of its own patterns, so the
  // rule is lifted from its start until the table clear after it has ended.
  bit          meta_selftest = 1'b0;
  int unsigned meta_unused_seen = 0;

  function automatic void meta_rule(bit on);
    ddu_ram_fault_pkg::zero_scope = "u_meta";
    ddu_ram_fault_pkg::zero_mask = on ? META_UNUSED : '0;
  endfunction

  always @(posedge clk) begin
    if (ddu_ram_fault_pkg::zero_writes != meta_unused_seen) begin
      meta_unused_seen = ddu_ram_fault_pkg::zero_writes;
      if (!meta_selftest) fail($sformatf("meta write sets an unused bit: %s", ddu_ram_fault_pkg::zero_where));
    end
  end

  // payload bus
  logic [527:0] pay_one_ago = '0;
  logic [527:0] pay_two_ago = '0;
  int           pay_edges = 0;

  always @(posedge clk) begin
    logic [527:0] next;
    if (pay_edges >= 3 && pay_out !== pay_two_ago) begin
      fail($sformatf("pay_out is not pay_in of two cycles before (rst_n %b)", rst_n));
    end
    pay_two_ago = pay_one_ago;
    pay_one_ago = pay_in;
    if (pay_edges < 3) pay_edges = pay_edges + 1;
    for (int i = 0; i < 17; i++) next[32*i +: 32] = rand32();
    pay_in <= next;

    // scan inputs must have no effect outside scan test
    scan_in <= 20'(rand32());
  end

  // scoreboard state
  typedef struct {
    field_t  f;
    longint  accept_cycle;
    bit      good;
    key_id_t id;
    int      place;
    bit      evictable;
  } pending_t;

  typedef struct {
    key_id_t      id;
    logic [47:0]  addr;
    int           len;
    longint       pair_cycle;
    longint       b_cycle;
    logic [1:0]   resp;
    bit           answered;
  } write_t;

  pending_t      expected[$];
  write_t        writes[int];
  logic [31:0]   handle_of[key_id_t];
  bit            key_seen[key_id_t];
  int            place_keys[int];
  bit            pinned[key_id_t];
  bit            handle_used[int];
  int            null_sizes[$];
  logic [7:0]    memory[logic [47:0]];
  int            patch_handles[logic [42:0]];
  bit            relaxed_bank[4] = '{default: 1'b0};
  longint        arena_pointer = 1;
  bit            bist_epoch_pending = 1'b0;
  bit            pointer_resync = 1'b0;
  int            epoch = 0;
  bit            epoch_pending = 1'b0;
  bit            limit_raised = 1'b0;
  bit            write_error_seen = 1'b0;

  // configuration as the bench set it
  logic [47:0]   cfg_base = '0;
  longint        cfg_limit = ARENA_LIMIT_RESET;
  bit            accept_allowed = 1'b0;
  longint        block_from = -1;
  longint        block_to = -1;

  // totals since rst_n, for the counters
  longint        total_fields = 0;
  longint        total_bad = 0;
  longint        total_nulls = 0;
  longint        total_handles = 0;
  longint        total_writes = 0;

  // run statistics
  longint        total_patches = 0;
  longint        total_accepted = 0;
  longint        last_accept_cycle = 0;
  longint        largest_latency = 0;
  longint        last_latency = 0;
  int            max_in_flight = 0;

  function automatic void start_epoch();
    writes.delete();
    handle_of.delete();
    key_seen.delete();
    place_keys.delete();
    pinned.delete();
    handle_used.delete();
    null_sizes.delete();
    arena_pointer = 1;
    pointer_resync = bist_epoch_pending;
    bist_epoch_pending = 1'b0;
    limit_raised = 1'b0;
    epoch++;
    if (trace) $display("EPOCH %0d", cycle);
  endfunction

  // checks that need the whole epoch; call only when the block is idle
  function automatic void close_epoch();
    foreach (null_sizes[i]) begin
      if (allocation_fits(arena_pointer, null_sizes[i], cfg_limit) && !limit_raised) begin
        fail($sformatf("a key of %0d granules was refused, but the arena still has room (pointer %0d, limit %0d)",
                       null_sizes[i], arena_pointer, cfg_limit));
      end
    end
    if (!write_error_seen) begin
      foreach (writes[h]) begin
        if (!handle_used.exists(h)) fail($sformatf("the write of handle %0d reached no patch (a second insert of one key)", h));
      end
    end
    null_sizes.delete();
  endfunction

  function automatic void reset_scoreboard();
    expected.delete();
    bist_epoch_pending = 1'b0;
    start_epoch();
    epoch_pending = 1'b0;
    cfg_base = '0;
    cfg_limit = ARENA_LIMIT_RESET;
    accept_allowed = 1'b0;
    block_from = -1;
    block_to = -1;
    write_error_seen = 1'b0;
    total_fields = 0;
    total_bad = 0;
    total_nulls = 0;
    total_handles = 0;
    total_writes = 0;
  endfunction

  function automatic void scoreboard_accept(field_t f);
    pending_t p;
    if (epoch_pending) begin
      if (expected.size() != 0 || writes_outstanding() != 0) begin
        fail($sformatf("field accepted while a clear waits (%0d fields in flight, %0d writes outstanding)",
                       expected.size(), writes_outstanding()));
      end
      close_epoch();
      start_epoch();
      epoch_pending = 1'b0;
    end
    if (!accept_allowed) fail("field accepted while CTRL.ENABLE is 0");
    if (cycle >= block_from && cycle < block_to) fail("field accepted while the block must refuse fields");
    if (expected.size() >= IN_FLIGHT_LIMIT) fail($sformatf("field accepted with %0d fields in flight", expected.size()));
    p.f = f;
    p.accept_cycle = cycle;
    p.good = length_good(f.len);
    p.id = '0;
    p.place = 0;
    p.evictable = 1'b0;
    if (p.good) begin
      p.id = key_id(f.key, f.len);
      p.place = key_place(f.key, f.len);
      if (!key_seen.exists(p.id)) begin
        key_seen[p.id] = 1'b1;
        if (place_keys.exists(p.place)) place_keys[p.place] = place_keys[p.place] + 1;
        else place_keys[p.place] = 1;
      end
      p.evictable = place_keys[p.place] > WAYS;
    end else begin
      total_bad++;
    end
    total_fields++;
    total_accepted++;
    last_accept_cycle = cycle;
    expected.push_back(p);
    if (expected.size() > max_in_flight) max_in_flight = expected.size();
    if (trace) begin
      $display("FIELD %0d key=%h len=%0d slot=%h place=%0d", cycle, f.key, f.len, f.slot, p.place);
    end
  endfunction

  function automatic void scoreboard_null(pending_t p);
    int size;
    size = granules(int'(p.f.len));
    total_nulls++;
    if (handle_of.exists(p.id) && handle_of[p.id] != 0 && !relaxed_bank[p.place / 256]) begin
      if (!p.evictable) fail($sformatf("null for a stored key of place %0d, whose set never held more than four keys", p.place));
      else if (pinned.exists(p.id)) fail("null for a key that must stay stored");
    end
    if (allocation_fits(arena_pointer + 3 * IN_FLIGHT_LIMIT, size, cfg_limit) && !limit_raised) begin
      fail($sformatf("null with room in the arena (pointer %0d, limit %0d)", arena_pointer, cfg_limit));
    end
    null_sizes.push_back(size);
    handle_of[p.id] = 0;
  endfunction

  function automatic void scoreboard_handle(pending_t p, int handle);
    write_t w;
    logic [31:0] previous;
    total_handles++;
    handle_used[handle] = 1'b1;
    if (!writes.exists(handle)) begin
      fail($sformatf("handle %0d has no arena write since the last clear", handle));
      handle_of[p.id] = handle;
      return;
    end
    w = writes[handle];
    if (w.id !== p.id) fail($sformatf("handle %0d holds the bytes of another key", handle));
    if (!w.answered || w.b_cycle >= cycle) fail($sformatf("patch with handle %0d before its write response", handle));
    else if (w.resp[1]) fail($sformatf("patch with handle %0d, whose write failed", handle));
    for (int i = 0; i < int'(p.f.len); i++) begin
      logic [47:0] address;
      address = w.addr + 48'(i);
      if (!memory.exists(address) || memory[address] !== p.f.key[8*i +: 8]) begin
        fail($sformatf("memory at %h does not hold byte %0d of the key of handle %0d", address, i, handle));
        break;
      end
    end
    if (handle_of.exists(p.id) && !relaxed_bank[p.place / 256]) begin
      previous = handle_of[p.id];
      if (previous == 0) begin
        if (!limit_raised) fail($sformatf("handle %0d for a key that was refused before", handle));
      end else if (previous != 32'(handle)) begin
        if (!p.evictable) begin
          fail($sformatf("second handle %0d (first %0d) for a key of place %0d, whose set never held more than four keys",
                         handle, previous, p.place));
        end else if (pinned.exists(p.id)) begin
          fail($sformatf("key that must stay stored came back with handle %0d instead of %0d", handle, previous));
        end else if (32'(handle) < previous) begin
          fail($sformatf("key went back to an older handle %0d from %0d", handle, previous));
        end
      end
    end
    handle_of[p.id] = 32'(handle);
  endfunction

  function automatic void scoreboard_patch(logic [63:0] data);
    pending_t p;
    logic [42:0] slot;
    int handle;
    slot = data[42:0];
    handle = int'(data[63:43]);
    total_patches++;
    if (trace) $display("PATCH %0d slot=%h handle=%0d", cycle, slot, handle);
    if (expected.size() == 0) begin
      fail($sformatf("patch (slot %h) with no field in flight", slot));
      return;
    end
    p = expected.pop_front();
    patch_handles[slot] = handle;
    last_latency = cycle - p.accept_cycle;
    if (last_latency > largest_latency) largest_latency = last_latency;
    if (slot !== p.f.slot) begin
      fail($sformatf("patch slot %h, but the oldest field in flight has slot %h", slot, p.f.slot));
    end
    if (!p.good) begin
      if (handle != 0) fail($sformatf("length %0d answered with handle %0d", p.f.len, handle));
      return;
    end
    if (handle == 0) scoreboard_null(p);
    else scoreboard_handle(p, handle);
  endfunction

  // field source (the parser)
  field_t     source_queue[$];
  field_t     source_field = '0;
  logic       source_valid = 1'b0;
  int         source_valid_pct = 100;
  bit         source_auto = 1'b0;

  // traffic generator
  int         traffic_new_pct = 25;
  int         traffic_bad_pct = 0;
  int         traffic_bank = -1;
  int         traffic_bank_pct = 100;
  int         traffic_len_min = 1;
  int         traffic_len_max = 16;
  int         traffic_pool_size = 256;
  int         traffic_garbage_pct = 50;
  field_t     traffic_pool[$];
  bit         used_keys[key_id_t];
  longint     slot_count = 0;

  // an optional hole in the source, one cycle in every gap_period, independent of fld_ready
  bit gap_now = 1'b0;
  int gap_period = 0;
  initial void'($value$plusargs("gap=%d", gap_period));
  always @(negedge clk) gap_now <= gap_period > 0 && cycle % gap_period == 0;
  assign fld_valid = source_valid & rst_n_pin & !gap_now;
  assign fld_data = source_field;

  // fld_ready follows CTRL.ENABLE, clears and write errors
  always @(posedge clk) begin
    if (rst_n && rst_high_edges > 0 && fld_ready === 1'b1) begin
      if (!accept_allowed) fail("fld_ready is 1 while CTRL.ENABLE is 0");
      if (cycle >= block_from && cycle < block_to) fail("fld_ready is 1 while the block must refuse fields");
    end
    if (reset_settled && fld_ready === 1'bx) fail("fld_ready is unknown");
  end

  // patch sink (the DMA engine)
  logic       sink_ready = 1'b0;
  int         sink_ready_pct = 100;
  longint     sink_stall_until = 0;
  logic       patch_waiting = 1'b0;
  logic [63:0] patch_held = '0;

  assign pat_ready = sink_ready & rst_n_pin;

  always @(posedge clk) begin
    if (rst_n && reset_settled) begin
      if (patch_waiting && (pat_valid !== 1'b1 || pat_data !== patch_held)) begin
        fail("pat_valid or pat_data changed before the patch was taken");
      end
      if (pat_valid === 1'b1 && pat_ready === 1'b1) scoreboard_patch(pat_data);
      if (pat_valid === 1'bx) fail("pat_valid is unknown");
    end
    patch_waiting <= rst_n && pat_valid === 1'b1 && pat_ready !== 1'b1;
    patch_held <= pat_data;
    sink_ready <= rst_n && cycle >= sink_stall_until && percent() < sink_ready_pct;
  end

  // AXI4 write slave (the memory fabric)
  typedef struct {
    logic [47:0] addr;
    longint      cycle;
  } address_beat_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    longint       cycle;
  } data_beat_t;

  typedef struct {
    int         handle;
    longint     due;
    logic [1:0] resp;
  } response_t;

  address_beat_t aw_queue[$];
  data_beat_t    w_queue[$];
  response_t     b_queue[$];
  int            outstanding = 0;
  int            axi_aw_ready_pct = 100;
  int            axi_w_ready_pct = 100;
  int            axi_b_delay_min = 32;
  int            axi_b_delay_max = 32;
  int            axi_exokay_pct = 0;
  longint        axi_write_count = 0;
  longint        axi_error_at = -1;
  logic [1:0]    axi_error_resp = 2'b10;
  int            failed_handle = -1;
  key_id_t       failed_key = '0;
  logic          axi_awready = 1'b0;
  logic          axi_wready = 1'b0;
  logic          axi_bvalid = 1'b0;
  logic [1:0]    axi_bresp = 2'b00;
  logic          aw_waiting = 1'b0;
  logic          w_waiting = 1'b0;
  logic [76:0]   aw_held = '0;
  logic [144:0]  w_held = '0;

  assign m_axi_awready = axi_awready & rst_n_pin;
  assign m_axi_wready = axi_wready & rst_n_pin;
  assign m_axi_bvalid = axi_bvalid & rst_n_pin;
  assign m_axi_bresp = axi_bresp;
  assign m_axi_bid = 4'd0;

  function automatic int writes_outstanding();
    return outstanding;
  endfunction

  function automatic void check_address_beat();
    if (m_axi_awid !== 4'd0) fail($sformatf("AWID %h", m_axi_awid));
    if (m_axi_awlen !== 8'd0) fail($sformatf("burst of %0d beats (AWLEN %0d)", int'(m_axi_awlen) + 1, m_axi_awlen));
    if (m_axi_awsize !== 3'd4) fail($sformatf("AWSIZE %0d", m_axi_awsize));
    if (m_axi_awburst !== 2'd1) fail($sformatf("AWBURST %0d", m_axi_awburst));
    if (m_axi_awlock !== 1'b0) fail("AWLOCK set");
    if (m_axi_awcache !== 4'd3) fail($sformatf("AWCACHE %h", m_axi_awcache));
    if (m_axi_awprot !== 3'd0) fail($sformatf("AWPROT %h", m_axi_awprot));
    if (m_axi_awqos !== 4'd0) fail($sformatf("AWQOS %h", m_axi_awqos));
  endfunction

  // one write: address and data beat paired in order
  function automatic void scoreboard_write(address_beat_t aw, data_beat_t w);
    write_t record;
    logic [47:0] offset;
    int lane;
    int len;
    int handle;
    int size;
    longint expected_handle;
    logic [15:0] strobes;
    logic [127:0] key;
    logic [47:0] last_byte;
    lane = int'(aw.addr[3:0]);
    len = $countones(w.strb);
    strobes = 16'((32'd1 << len) - 1) << lane;
    if (aw.addr[2:0] != 3'd0) fail($sformatf("AWADDR %h is not 8-byte aligned", aw.addr));
    if (len < 1 || len > 16 || w.strb !== strobes || lane + len > 16) begin
      fail($sformatf("strobes %h do not cover one key from lane %0d", w.strb, lane));
    end
    for (int i = 0; i < 16; i++) begin
      if (!w.strb[i] && w.data[8*i +: 8] !== 8'd0) begin
        fail($sformatf("data on lane %0d without its strobe", i));
        break;
      end
    end
    last_byte = {aw.addr[47:4], 4'hF};
    if (aw.addr[47:12] != last_byte[47:12]) fail($sformatf("write at %h crosses a 4 KB boundary", aw.addr));
    offset = aw.addr - cfg_base;
    if (aw.addr < cfg_base) fail($sformatf("AWADDR %h below ARENA_BASE %h", aw.addr, cfg_base));
    handle = int'(offset[47:3]);
    size = granules(len);
    expected_handle = aligned_handle(arena_pointer, size);
    if (pointer_resync) begin
      pointer_resync = 1'b0;
      if (longint'(handle) != expected_handle) begin
        fail($sformatf("first write after BIST at handle %0d: the allocation pointer did not restart at 1", handle));
        arena_pointer = longint'(handle);
        expected_handle = longint'(handle);
      end
    end
    if (longint'(handle) != expected_handle) begin
      fail($sformatf("write of %0d bytes at handle %0d, where the allocator's next handle is %0d", len, handle,
                     expected_handle));
    end
    if (handle < 1 || longint'(handle) + size > cfg_limit) begin
      fail($sformatf("write at handle %0d outside the arena (limit %0d)", handle, cfg_limit));
    end
    if (longint'(handle) + size > arena_pointer) arena_pointer = longint'(handle) + size;
    key = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < len && lane + i < 16) key[8*i +: 8] = w.data[8*(lane + i) +: 8];
    end
    for (int i = 0; i < 16; i++) begin
      if (w.strb[i]) memory[{aw.addr[47:4], 4'(i)}] = w.data[8*i +: 8];
    end
    record.id = key_id(key, 5'(len));
    record.addr = aw.addr;
    record.len = len;
    record.pair_cycle = cycle;
    record.b_cycle = 0;
    record.resp = 2'b00;
    record.answered = 1'b0;
    if (writes.exists(handle)) fail($sformatf("handle %0d written twice since the last clear", handle));
    writes[handle] = record;
    total_writes++;
    axi_write_count++;
    if (trace) $display("WRITE %0d handle=%0d len=%0d key=%h", cycle, handle, len, key);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      outstanding = 0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      logic [76:0] aw_now;
      logic [144:0] w_now;
      aw_now = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
                m_axi_awprot, m_axi_awqos};
      w_now = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      if (aw_waiting && (m_axi_awvalid !== 1'b1 || aw_now !== aw_held)) fail("AW changed or dropped before AWREADY");
      if (w_waiting && (m_axi_wvalid !== 1'b1 || w_now !== w_held)) fail("W changed or dropped before WREADY");
      aw_waiting <= m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
      w_waiting <= m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
      aw_held <= aw_now;
      w_held <= w_now;

      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
        address_beat_t aw;
        check_address_beat();
        aw.addr = m_axi_awaddr;
        aw.cycle = cycle;
        aw_queue.push_back(aw);
        outstanding++;
        if (outstanding > OUTSTANDING_LIMIT) fail($sformatf("%0d writes outstanding", outstanding));
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
        data_beat_t w;
        if (m_axi_wlast !== 1'b1) fail("WLAST is 0 on a one-beat burst");
        w.data = m_axi_wdata;
        w.strb = m_axi_wstrb;
        w.cycle = cycle;
        w_queue.push_back(w);
      end
      if (m_axi_awvalid === 1'bx || m_axi_wvalid === 1'bx) fail("AWVALID or WVALID unknown");

      // response of the oldest write, once its delay has passed
      if (axi_bvalid && m_axi_bready === 1'b1) begin
        response_t b;
        b = b_queue.pop_front();
        outstanding--;
        if (writes.exists(b.handle)) begin
          writes[b.handle].answered = 1'b1;
          writes[b.handle].b_cycle = cycle;
          writes[b.handle].resp = b.resp;
        end
        if (b.resp[1]) write_error_seen = 1'b1;
        if (trace) $display("BRESP %0d handle=%0d resp=%0d", cycle, b.handle, b.resp);
      end

      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address_beat_t aw;
        data_beat_t w;
        response_t b;
        aw = aw_queue.pop_front();
        w = w_queue.pop_front();
        scoreboard_write(aw, w);
        b.handle = int'((aw.addr - cfg_base) >> 3);
        b.due = cycle + longint'(rand_range(axi_b_delay_max, axi_b_delay_min));
        b.resp = (percent() < axi_exokay_pct) ? 2'b01 : 2'b00;
        if (axi_write_count - 1 == axi_error_at) begin
          b.resp = axi_error_resp;
          failed_handle = b.handle;
          failed_key = writes.exists(b.handle) ? writes[b.handle].id : '0;
        end
        if (b_queue.size() > 0 && b_queue[b_queue.size() - 1].due > b.due) b.due = b_queue[b_queue.size() - 1].due;
        b_queue.push_back(b);
      end

      if (b_queue.size() > 0 && b_queue[0].due <= cycle + 1) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= b_queue[0].resp;
      end else begin
        axi_bvalid <= 1'b0;
      end
      axi_awready <= percent() < axi_aw_ready_pct;
      axi_wready <= percent() < axi_w_ready_pct;
    end
  end


  always @(posedge clk) begin
    if (!rst_n) begin
      if (trace && rst_low_edges == 0) $display("RESET %0d", cycle);
      reset_scoreboard();
    end
  end

  // APB master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    longint      start_cycle;
    longint      end_cycle;
    realtime     start_time;
    realtime     end_time;
  } apb_result_t;

  apb_request_t apb_requests[$];
  apb_result_t  apb_results[int];
  apb_request_t apb_current;
  apb_result_t  apb_now;
  int           apb_issued = 0;
  int           apb_completed = 0;
  int           apb_state = 0;
  int           apb_wait_edges = 0;

  function automatic void apb_finish(bit abandoned);
    apb_now.abandoned = abandoned;
    apb_now.error = abandoned ? 1'b0 : apb_pslverr;
    apb_now.data = abandoned ? 32'd0 : apb_prdata;
    apb_now.end_cycle = cycle;
    apb_now.end_time = $realtime;
    apb_results[apb_completed] = apb_now;
    apb_completed++;
    if (verbose) begin
      $display("APB %0d %s %h %h%s%s", cycle, apb_current.write ? "write" : "read", apb_current.addr,
               apb_current.write ? apb_current.data : apb_now.data, apb_now.error ? " PSLVERR" : "",
               abandoned ? " abandoned" : "");
    end
    if (apb_current.write && apb_current.addr[11:2] == REG_CTRL[11:2]) begin
      if (!abandoned && !apb_now.error) begin
        accept_allowed = apb_current.data[0];
        if (apb_current.data[1]) epoch_pending = 1'b1;
      end else if (!abandoned) begin
        accept_allowed = 1'b0;
      end
    end
  endfunction

  always @(posedge apb_clock or negedge presetn) begin
    if (!presetn) begin
      if (apb_state != 0) apb_finish(1'b1);
      apb_state = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      if (apb_state == 1) begin
        apb_penable <= 1'b1;
        apb_state = 2;
        apb_wait_edges = 0;
      end else if (apb_state == 2) begin
        if (apb_pready === 1'b1) begin
          apb_finish(1'b0);
          apb_state = 0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end else begin
          apb_wait_edges++;
          if (apb_wait_edges == 1000) fail($sformatf("APB access to %h not completed after 1000 cycles", apb_current.addr));
        end
      end
      if (apb_state == 0 && apb_requests.size() > 0) begin
        apb_current = apb_requests.pop_front();
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_current.write;
        apb_paddr <= apb_current.addr;
        apb_pwdata <= apb_current.write ? apb_current.data : rand32();
        apb_now.start_cycle = cycle;
        apb_now.start_time = $realtime;
        apb_state = 1;
        if (apb_current.write && apb_current.addr[11:2] == REG_CTRL[11:2] && apb_current.data[0]) accept_allowed = 1'b1;
      end
    end
  end

  // runs and their helpers live in a class, so each task is compiled once and not copied into every caller
  longint figure_value = -1;
  string  figure_name = "";

  class bench;

    static function automatic logic [127:0] random_bytes();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    static function automatic logic [42:0] next_slot();
      logic [10:0] high;
      high = 11'(rand32());
      slot_count++;
      return {high, slot_count[31:0]};
    endfunction

    // a field for a key, with garbage above the length some of the time
    static function automatic field_t make_field(logic [127:0] key, int len);
      field_t f;
      logic [127:0] garbage;
      f.key = key_mask(key, 5'(len));
      if (percent() < traffic_garbage_pct) begin
        garbage = random_bytes();
        for (int i = len; i < 16; i++) f.key[8*i +: 8] = garbage[8*i +: 8];
      end
      f.len = 5'(len);
      f.slot = next_slot();
      return f;
    endfunction

    // a key never sent before; bank or set below 0 means any
    static function automatic logic [127:0] new_key(int bank, int set, int len);
      logic [127:0] key;
      key_id_t id;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        if (bank < 0 && set < 0) begin
          key = key_mask(random_bytes(), 5'(len));
        end else begin
          key = key_for_place(bank < 0 ? int'(rand_range(3, 0)) : bank,
                              set < 0 ? int'(rand_range(255, 0)) : set,
                              len, rand32(), random_bytes());
        end
        id = key_id(key, 5'(len));
        if (!used_keys.exists(id)) begin
          used_keys[id] = 1'b1;
          return key;
        end
      end
      fail("no new key found");
      return key;
    endfunction

    static function automatic int random_length(int low, int high);
      return int'(rand_range(high, low));
    endfunction

    static function automatic field_t generate_field();
      field_t f;
      int len;
      int index;
      if (percent() < traffic_bad_pct) begin
        f.key = random_bytes();
        f.len = (rand_range(1, 0) == 0) ? 5'd0 : 5'(rand_range(31, 17));
        f.slot = next_slot();
        return f;
      end
      if (traffic_pool.size() == 0 || percent() < traffic_new_pct) begin
        len = random_length(traffic_len_min, traffic_len_max);

        // there are only 256 keys of one byte, so most draws of that length move on
        if (len == 1 && percent() < 90) len = random_length(2, traffic_len_max < 2 ? 2 : traffic_len_max);
        if (traffic_bank >= 0 && percent() < traffic_bank_pct) begin
          if (len < 4) len = random_length(4, 16 > traffic_len_max ? traffic_len_max : 16);
          f = make_field(new_key(traffic_bank, -1, len), len);
        end else begin
          f = make_field(new_key(-1, -1, len), len);
        end
        traffic_pool.push_back(f);
        if (traffic_pool.size() > traffic_pool_size) void'(traffic_pool.pop_front());
        return f;
      end
      index = int'(rand_range(traffic_pool.size() - 1, 0));
      f = make_field(traffic_pool[index].key, int'(traffic_pool[index].len));
      return f;
    endfunction


    // test program helpers
    static task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic apb_queue(input bit write, input logic [11:0] addr, input logic [31:0] data, output int id);
      apb_request_t request;
      request.write = write;
      request.addr = addr;
      request.data = data;
      id = apb_issued;
      apb_issued++;
      apb_requests.push_back(request);
    endtask

    static task automatic apb_wait(input int id, output apb_result_t result);
      while (apb_completed <= id) @(negedge apb_clock);
      result = apb_results[id];
      apb_results.delete(id);
    endtask

    static task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output apb_result_t result);
      int id;
      @(negedge apb_clock);
      apb_queue(write, addr, data, id);
      apb_wait(id, result);
    endtask

    static function automatic void note_config(logic [11:0] addr, logic [31:0] data);
      case (addr[11:2])
        REG_ARENA_BASE_LO[11:2]: cfg_base[31:12] = data[31:12];
        REG_ARENA_BASE_HI[11:2]: cfg_base[47:32] = data[15:0];
        REG_ARENA_LIMIT[11:2]: begin
          if (longint'(data[20:0]) > cfg_limit) limit_raised = 1'b1;
          cfg_limit = longint'(data[20:0]);
          if (trace) $display("CONFIG %0d limit=%0d", cycle, cfg_limit);
        end
        default: ;
      endcase
    endfunction

    static task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      apb_result_t result;
      apb_access(1'b0, addr, '0, result);
      if (result.abandoned) fail($sformatf("read of %h abandoned", addr));
      else if (result.error) fail($sformatf("read of %h completed with PSLVERR", addr));
      data = result.data;
    endtask

    static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      apb_result_t result;
      apb_access(1'b1, addr, data, result);
      if (result.abandoned) fail($sformatf("write of %h abandoned", addr));
      else if (result.error) fail($sformatf("write of %h completed with PSLVERR", addr));
      else note_config(addr, data);
    endtask

    static task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
      end
    endtask

    static task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data, input string what);
      apb_result_t result;
      apb_access(write, addr, data, result);
      if (result.abandoned || !result.error) fail($sformatf("%s: access to %h completed without PSLVERR", what, addr));
      else if (!write && result.data !== 32'd0) fail($sformatf("%s: read of %h with PSLVERR returned %h", what, addr, result.data));
    endtask

    static task automatic send(input field_t f);
      @(negedge clk);
      source_queue.push_back(f);
    endtask

    static task automatic send_key(input logic [127:0] key, input int len);
      send(make_field(key, len));
    endtask

    // fields in consecutive cycles
    static task automatic send_burst(input field_t fields[$]);
      @(negedge clk);
      foreach (fields[i]) source_queue.push_back(fields[i]);
    endtask

    static function automatic bit drained();
      return source_queue.size() == 0 && !source_valid && expected.size() == 0 && outstanding == 0 &&
             b_queue.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0;
    endfunction

    static task automatic wait_sent();
      while (source_queue.size() > 0 || source_valid) @(negedge clk);
    endtask

    static task automatic drain(input string what, input int limit = 100000);
      int count;
      count = 0;
      source_auto = 1'b0;
      while (!drained()) begin
        @(negedge clk);
        count++;
        if (count >= limit) begin
          fail($sformatf("%s: not drained after %0d cycles (%0d fields in flight, %0d writes outstanding)", what, limit,
                         expected.size(), outstanding));
          return;
        end
      end
    endtask

    static task automatic wait_clear_done(input string what);
      logic [31:0] status;
      for (int i = 0; i < 400; i++) begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_CLEARING] && !status[STATUS_BIST_BUSY]) return;
      end
      fail($sformatf("%s: the table clear does not end", what));
    endtask

    static task automatic check_counters(input string what);
      logic [31:0] fields;
      logic [31:0] hits;
      logic [31:0] inserts;
      logic [31:0] nulls;
      logic [31:0] bad;
      reg_read(REG_FIELDS, fields);
      reg_read(REG_HITS, hits);
      reg_read(REG_INSERTS, inserts);
      reg_read(REG_NULLS, nulls);
      reg_read(REG_BAD_LENGTH, bad);
      if (fields !== 32'(total_fields)) fail($sformatf("%s: FIELDS %0d, expected %0d", what, fields, total_fields));
      if (inserts !== 32'(total_writes)) fail($sformatf("%s: INSERTS %0d, expected %0d", what, inserts, total_writes));
      if (nulls !== 32'(total_nulls)) fail($sformatf("%s: NULLS %0d, expected %0d", what, nulls, total_nulls));
      if (bad !== 32'(total_bad)) fail($sformatf("%s: BAD_LENGTH %0d, expected %0d", what, bad, total_bad));
      if (hits !== 32'(total_handles - total_writes)) begin
        fail($sformatf("%s: HITS %0d, expected %0d", what, hits, total_handles - total_writes));
      end
      if (fields !== hits + inserts + nulls + bad) fail($sformatf("%s: FIELDS is not HITS + INSERTS + NULLS + BAD_LENGTH", what));
    endtask

    // block idle: status, pointer, counters and the checks over the epoch
    static task automatic check_idle(input string what);
      logic [31:0] status;
      wait_cycles(16);
      reg_read(REG_STATUS, status);
      if (!status[STATUS_IDLE]) fail($sformatf("%s: STATUS.IDLE is 0 with nothing in flight (STATUS %h)", what, status));
      if (status[STATUS_CLEARING] || status[STATUS_BIST_BUSY]) fail($sformatf("%s: STATUS %h shows a clear or BIST", what, status));
      if (status[STATUS_WRITE_ERROR] !== write_error_seen) fail($sformatf("%s: STATUS.WRITE_ERROR is %b", what, status[STATUS_WRITE_ERROR]));
      reg_expect(REG_ALLOC_PTR, epoch_pending ? 32'd1 : 32'(arena_pointer), 32'hFFFF_FFFF, {what, ": ALLOC_PTR"});
      check_counters(what);
      if (!epoch_pending) close_epoch();
      if (trace && !write_error_seen && !epoch_pending) $display("IDLE %0d", cycle);
    endtask

    static task automatic power_on();
      rst_n = 1'b0;
      presetn = 1'b0;
      #(60.0);
      rst_n = 1'b1;
      #(1.3);
      presetn = 1'b1;
    endtask

    static task automatic set_limit(input longint limit);
      reg_write(REG_ARENA_LIMIT, 32'(limit));
    endtask

    static task automatic set_base(input logic [47:0] base);
      reg_write(REG_ARENA_BASE_LO, base[31:0]);
      reg_write(REG_ARENA_BASE_HI, {16'd0, base[47:32]});
    endtask

    static task automatic start_block(input string what);
      wait_clear_done(what);
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    static task automatic clear_tables(input string what);
      reg_write(REG_CTRL, 32'd0);
      drain(what);
      check_idle(what);
      reg_write(REG_CTRL, CTRL_CLEAR);
      wait_clear_done(what);
      reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, {what, ": ALLOC_PTR after CTRL.CLEAR"});
      reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, {what, ": CTRL after CTRL.CLEAR"});
    endtask

    // traffic settings
    static task automatic traffic_defaults();
      source_valid_pct = 100;
      sink_ready_pct = 100;
      sink_stall_until = 0;
      traffic_new_pct = 25;
      traffic_bad_pct = 0;
      traffic_bank = -1;
      traffic_bank_pct = 100;
      traffic_len_min = 1;
      traffic_len_max = 16;
      traffic_pool_size = 256;
      traffic_garbage_pct = 50;
      axi_aw_ready_pct = 100;
      axi_w_ready_pct = 100;
      axi_b_delay_min = 32;
      axi_b_delay_max = 32;
      axi_exokay_pct = 0;
    endtask

    static task automatic run_fields(input longint count);
      longint target;
      target = total_accepted + count;
      source_auto = 1'b1;
      while (total_accepted < target) @(negedge clk);
      source_auto = 1'b0;
    endtask

    static function automatic logic [31:0] current_handle(logic [127:0] key, int len);
      key_id_t id;
      id = key_id(key, 5'(len));
      if (!handle_of.exists(id)) return 32'hFFFF_FFFF;
      return handle_of[id];
    endfunction

    static function automatic void pin(logic [127:0] key, int len, bit on);
      key_id_t id;
      id = key_id(key, 5'(len));
      if (on) pinned[id] = 1'b1;
      else if (pinned.exists(id)) pinned.delete(id);
    endfunction

    static function automatic int patch_handle(field_t f);
      if (!patch_handles.exists(f.slot)) return -1;
      return patch_handles[f.slot];
    endfunction

    // the arena write of a handle since the last clear carries the bytes of the field's key
    static function automatic bit arena_holds(int handle, field_t f);
      if (!writes.exists(handle) || writes[handle].id !== key_id(f.key, f.len)) return 1'b0;
      for (int i = 0; i < int'(f.len); i++) begin
        logic [47:0] address;
        address = cfg_base + 48'(8 * handle + i);
        if (!memory.exists(address) || memory[address] !== f.key[8*i +: 8]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // every field of a key carries the handle of the key's first field, and that handle holds the key
    static function automatic void expect_own_handles(field_t fields[$], string labels[$], string what);
      int first_handle[key_id_t];
      int failures;
      failures = 0;
      foreach (fields[i]) begin
        key_id_t id;
        int handle;
        string message;
        id = key_id(fields[i].key, fields[i].len);
        handle = patch_handle(fields[i]);
        message = "";
        if (!first_handle.exists(id)) begin
          first_handle[id] = handle;
          if (handle <= 0) message = $sformatf("got handle %0d", handle);
          else if (!arena_holds(handle, fields[i])) message = $sformatf("got handle %0d, which does not hold its bytes", handle);
        end else if (handle != first_handle[id]) begin
          message = $sformatf("got handle %0d, expected %0d as in its first field", handle, first_handle[id]);
        end
        if (message != "") begin
          failures++;
          if (failures <= 8) fail($sformatf("%s: %s %s", what, labels[i], message));
        end
      end
      if (failures > 8) fail($sformatf("%s: %0d fields in all with a wrong handle", what, failures));
    endfunction

    // fields back to back with the sink always ready: at least 900 taken a thousand cycles, from the first
    // acceptance to the last
    static task automatic send_at_rate(input field_t fields[$], input string what);
      longint accepted;
      longint first;
      longint span;
      longint rate;
      int count;
      wait_sent();
      accepted = total_accepted;
      first = -1;
      count = 0;
      send_burst(fields);
      while (total_accepted < accepted + fields.size() && count < 20 * fields.size() + 1000) begin
        @(negedge clk);
        count++;
        if (first < 0 && total_accepted > accepted) first = last_accept_cycle;
      end
      if (total_accepted < accepted + fields.size()) begin
        fail($sformatf("%s: %0d of %0d fields taken after %0d cycles", what, total_accepted - accepted, fields.size(), count));
        return;
      end
      span = last_accept_cycle - first + 1;
      rate = longint'(fields.size()) * 1000 / span;
      $display("%s: %0d fields in %0d cycles from cycle %0d, %0d a thousand cycles", what, fields.size(), span, first,
               rate);
      if (rate < 900) begin
        fail($sformatf("%s: %0d fields taken in %0d cycles from cycle %0d, %0d a thousand cycles, expected at least 900",
                       what, fields.size(), span, first, rate));
      end
    endtask

    static task automatic run_workload();
      longint first_cycle;
      longint first_count;
      watchdog_cycles = 25000;
      traffic_defaults();
      traffic_pool_size = 512;
      power_on();
      start_block("workload");
      source_auto = 1'b1;
      wait_cycles(1000);
      first_cycle = cycle;
      first_count = total_accepted;
      wait_cycles(6000);
      figure_value = (total_accepted - first_count) * 1000 / (cycle - first_cycle);
      figure_name = "fields_per_kcycle";
      drain("workload");
      check_idle("workload");
      $display("workload: %0d fields, %0d inserts, %0d in flight at most", total_fields, total_writes, max_in_flight);
    endtask

    static task automatic run_latency();
      field_t keys[$];
      longint writes_before;
      watchdog_cycles = 16000;
      traffic_defaults();
      power_on();
      start_block("latency");
      for (int i = 0; i < 96; i++) begin
        int len;
        len = rand_range(16, 1);
        keys.push_back(make_field(new_key(-1, -1, len), len));
      end
      send_burst(keys);
      drain("latency fill");
      writes_before = total_writes;
      largest_latency = 0;
      for (int round = 0; round < 2; round++) begin
        foreach (keys[i]) begin
          send_key(keys[i].key, int'(keys[i].len));
          while (expected.size() > 0 || source_valid || source_queue.size() > 0) @(negedge clk);
          wait_cycles(4 + rand_range(12, 0));
        end
      end
      if (total_writes != writes_before) fail("latency: a stored key was inserted again");
      drain("latency");
      check_idle("latency");
      figure_value = largest_latency;
      figure_name = "hit_latency_cycles";
    endtask

    // one BIST run of an idle, disabled block
    static task automatic bist_run(input string what, input logic [31:0] expected_fail, output logic [31:0] bist_cycles);
      apb_result_t start;
      apb_result_t poll;
      apb_result_t previous;
      logic [31:0] status;
      logic [31:0] fail_bits;
      logic [31:0] value;
      bit busy_seen;
      bit done;
      longint lower;
      longint upper;
      busy_seen = 1'b0;
      done = 1'b0;
      meta_rule(1'b0);
      apb_access(1'b1, REG_CTRL, CTRL_BIST_START, start);
      if (start.error || start.abandoned) fail($sformatf("%s: the BIST start write failed", what));
      epoch_pending = 1'b1;
      bist_epoch_pending = 1'b1;
      block_from = start.end_cycle;
      block_to = start.start_cycle + 5120;
      previous = start;
      poll = start;
      for (int i = 0; i < 600 && !done; i++) begin
        apb_access(1'b0, REG_STATUS, '0, poll);
        if (poll.error || poll.abandoned) fail($sformatf("%s: STATUS read during BIST failed", what));
        status = poll.data;
        if (status[STATUS_BIST_BUSY]) busy_seen = 1'b1;
        if (status[STATUS_BIST_REFUSED]) fail($sformatf("%s: BIST refused by an idle block", what));
        if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) done = 1'b1;
        else previous = poll;
      end
      if (!done) fail($sformatf("%s: BIST does not end", what));
      if (!busy_seen) fail($sformatf("%s: STATUS.BIST_BUSY never seen", what));
      reg_read(REG_BIST_CYCLES, bist_cycles);
      reg_read(REG_BIST_FAIL, fail_bits);

      // the run ended after the last poll that saw it busy and before the one that saw it done
      lower = previous.start_cycle - start.end_cycle - 8;
      upper = poll.end_cycle - start.start_cycle + 8;
      $display("%s: BIST_CYCLES %0d, bench count between %0d and %0d", what, bist_cycles, lower, upper);
      if (longint'(bist_cycles) < lower || longint'(bist_cycles) > upper) begin
        fail($sformatf("%s: BIST_CYCLES %0d outside the bench's count %0d to %0d", what, bist_cycles, lower, upper));
      end
      if (bist_cycles < 32'd5120) fail($sformatf("%s: BIST_CYCLES %0d is below 20 operations on each of 256 words", what, bist_cycles));
      if (fail_bits !== expected_fail) fail($sformatf("%s: BIST_FAIL %h, expected %h", what, fail_bits, expected_fail));
      wait_clear_done(what);
      meta_rule(1'b1);
      reg_read(REG_ALLOC_PTR, value);
      if (value != 32'd1) fail($sformatf("%s: ALLOC_PTR %0d after the table clear that ends BIST", what, value));
      reg_expect(REG_STATUS, 32'h9, 32'h1F, {what, ": STATUS after BIST"});
    endtask

    static task automatic run_mbist();
      logic [31:0] bist_cycles;
      watchdog_cycles = 25000;
      traffic_defaults();
      power_on();
      start_block("mbist");
      traffic_new_pct = 60;
      run_fields(400);
      drain("mbist traffic");
      reg_write(REG_CTRL, 32'd0);
      check_idle("mbist before BIST");
      bist_run("mbist", 32'd0, bist_cycles);
      figure_name = "mbist_cycles";
      figure_value = longint'(bist_cycles);

      // the tables were cleared, so every key of the pool is inserted again from handle 1
      reg_write(REG_CTRL, CTRL_ENABLE);
      traffic_new_pct = 0;
      run_fields(300);
      drain("mbist after BIST");
      check_idle("mbist after BIST");

      // new keys and repeats, no parity failure
      traffic_new_pct = 40;
      run_fields(300);
      drain("mbist new keys after BIST");
      check_idle("mbist new keys after BIST");
      reg_expect(REG_PARITY_ERRORS, 32'd0, 32'hFFFF_FFFF, "PARITY_ERRORS after traffic that follows BIST");
      reg_expect(REG_STATUS, 32'h00, 32'h40, "STATUS.PARITY_ERROR after traffic that follows BIST");
    endtask

    static task automatic run_mbist_fault();
      logic [31:0] bist_cycles;
      logic [31:0] count;
      logic [31:0] count_after;
      int unsigned unused_writes;
      field_t keys[$];
      watchdog_cycles = 25000;
      ddu_ram_fault_pkg::fault_scope = "u_bank2.u_key1";
      ddu_ram_fault_pkg::fault_bit = 77;
      ddu_ram_fault_pkg::fault_value = 1'b1;
      traffic_defaults();
      power_on();
      wait_clear_done("mbist_fault");
      bist_run("mbist_fault", 32'h0000_0800, bist_cycles);

      // a stuck read bit in the meta memory of bank 1 fails the parity of way 0
      ddu_ram_fault_pkg::fault_scope = "u_bank1.u_meta";
      ddu_ram_fault_pkg::fault_bit = 1;
      ddu_ram_fault_pkg::fault_value = 1'b1;
      relaxed_bank[1] = 1'b1;
      reg_write(REG_CTRL, CTRL_ENABLE);
      traffic_bank = 1;
      traffic_new_pct = 50;
      traffic_len_min = 4;
      run_fields(300);
      drain("parity traffic");
      check_idle("parity traffic");
      reg_read(REG_PARITY_ERRORS, count);
      if (count == 0) fail("PARITY_ERRORS is 0 after lookups in a bank whose meta reads a stuck bit");
      reg_expect(REG_STATUS, 32'h40, 32'h40, "STATUS.PARITY_ERROR after parity failures");
      ddu_ram_fault_pkg::fault_scope = "";
      reg_write(REG_STATUS, 32'h40);
      reg_expect(REG_STATUS, 32'h00, 32'h40, "STATUS.PARITY_ERROR after writing 1 to it");
      reg_read(REG_PARITY_ERRORS, count_after);
      if (count_after != count) fail("PARITY_ERRORS changed without a lookup");

      // the rule on meta writes must see a stuck unused bit of way 3, which every insert into the set writes back.
      // Bit 31 lies outside the parity, so lookups go on as before.
      meta_selftest = 1'b1;
      unused_writes = ddu_ram_fault_pkg::zero_writes;
      ddu_ram_fault_pkg::fault_scope = "u_bank3.u_meta";
      ddu_ram_fault_pkg::fault_bit = 127;
      ddu_ram_fault_pkg::fault_value = 1'b1;
      for (int i = 0; i < 4; i++) keys.push_back(make_field(new_key(3, -1, 12), 12));
      send_burst(keys);
      drain("stuck unused meta bit");
      ddu_ram_fault_pkg::fault_scope = "";
      if (ddu_ram_fault_pkg::zero_writes == unused_writes) begin
        fail("the rule on meta writes missed inserts that wrote back a stuck unused bit");
      end

      pulse_reset(1'b1, 1'b0, 50.0);
      wait_clear_done("mbist_fault reset");
      meta_selftest = 1'b0;
      reg_expect(REG_PARITY_ERRORS, 32'd0, 32'hFFFF_FFFF, "PARITY_ERRORS after rst_n");
      reg_expect(REG_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL after rst_n");
      relaxed_bank[1] = 1'b0;
    endtask

    // resets off the clock edges; either side alone or both
    static task automatic pulse_reset(input bit clk_side, input bit apb_side, input real length_ns);
      @(negedge clk);
      #(0.13);
      if (clk_side) rst_n = 1'b0;
      if (apb_side) presetn = 1'b0;
      #(length_ns);
      if (clk_side) rst_n = 1'b1;
      if (apb_side) presetn = 1'b1;
    endtask

    // forwarding between inserts in flight
    static task automatic run_forwarding();
      field_t stored[4][$];
      field_t burst[$];
      watchdog_cycles = 120000;
      traffic_defaults();
      power_on();
      start_block("forwarding");

      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 16; i++) begin
          int len;
          len = rand_range(16, 4);
          stored[bank].push_back(make_field(new_key(bank, -1, len), len));
          burst.push_back(stored[bank][i]);
        end
      end
      send_burst(burst);
      drain("forwarding fill");

      // one key again after 1 to 12 fields
      for (int distance = 1; distance <= 12; distance++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int bank;
          int len;
          field_t key;
          bank = rand_range(3, 0);
          len = rand_range(16, 4);
          key = make_field(new_key(bank, -1, len), len);
          burst.delete();
          burst.push_back(key);
          for (int i = 1; i < distance; i++) begin
            int filler_len;
            filler_len = rand_range(16, 4);
            case (variant)
              0: burst.push_back(make_field(new_key(bank, -1, filler_len), filler_len));
              1: burst.push_back(make_field(stored[bank][rand_range(15, 0)].key, int'(stored[bank][0].len)));
              default: burst.push_back(make_field(new_key((bank + 1 + rand_range(2, 0)) % 4, -1, filler_len), filler_len));
            endcase
            if (variant == 1) begin
              burst[burst.size() - 1] = make_field(stored[bank][i % 16].key, int'(stored[bank][i % 16].len));
            end
          end
          burst.push_back(make_field(key.key, int'(key.len)));
          burst.push_back(make_field(key.key, int'(key.len)));
          send_burst(burst);
        end
      end
      drain("forwarding distances");
      check_idle("forwarding distances");

      // a key again after 1 to 12 fields, with new keys of its own set in between and at most four keys a set
      begin
        field_t checked[$];
        field_t lookups[$];
        string labels[$];
        string lookup_labels[$];
        bit taken[int];
        longint writes_before;
        for (int distance = 1; distance <= 12; distance++) begin
          for (int variant = 0; variant < 3; variant++) begin
            field_t first;
            field_t others[$];
            int bank;
            int set;
            int most;
            int count;
            int held;
            int placed;
            string name;
            bank = (distance + variant) % 4;
            set = rand_range(255, 0);
            while (taken.exists(256 * bank + set) || place_keys.exists(256 * bank + set)) set = rand_range(255, 0);
            taken[256 * bank + set] = 1'b1;
            most = (distance > 3) ? 3 : distance - 1;
            held = 0;
            count = most;
            if (variant == 1 && most > 1) count = rand_range(most - 1, 1);
            if (variant == 2) begin
              held = rand_range(3, 1);
              count = (most > 3 - held) ? 3 - held : most;
            end
            name = $sformatf("distance %0d, variant %0d, bank %0d set %0d", distance, variant, bank, set);

            // keys the set holds already
            burst.delete();
            for (int i = 0; i < held; i++) begin
              int len;
              len = rand_range(16, 4);
              burst.push_back(make_field(new_key(bank, set, len), len));
              checked.push_back(burst[i]);
              labels.push_back($sformatf("%s: held key %0d", name, i));
              lookups.push_back(burst[i]);
              lookup_labels.push_back($sformatf("%s: held key %0d looked up", name, i));
            end
            if (held > 0) begin
              send_burst(burst);
              drain(name);
            end

            for (int i = 0; i < count; i++) begin
              int len;
              len = rand_range(16, 4);
              others.push_back(make_field(new_key(bank, set, len), len));
            end
            begin
              int len;
              len = rand_range(16, 4);
              first = make_field(new_key(bank, set, len), len);
            end
            burst.delete();
            burst.push_back(first);
            checked.push_back(first);
            labels.push_back($sformatf("%s: first field of the key", name));

            // new keys of the set at random places, the other places repeats of them or hits elsewhere
            placed = 0;
            for (int place = 1; place < distance; place++) begin
              if (placed < count && (count - placed >= distance - place || percent() < 50)) begin
                burst.push_back(others[placed]);
                checked.push_back(others[placed]);
                labels.push_back($sformatf("%s: new key %0d at place %0d", name, placed, place));
                placed++;
              end else if (placed > 0 && percent() < 50) begin
                int index;
                index = rand_range(placed - 1, 0);
                burst.push_back(make_field(others[index].key, int'(others[index].len)));
                checked.push_back(burst[burst.size() - 1]);
                labels.push_back($sformatf("%s: new key %0d again at place %0d", name, index, place));
              end else if (percent() < 80) begin
                int index;
                index = rand_range(15, 0);
                burst.push_back(make_field(stored[bank][index].key, int'(stored[bank][index].len)));
              end else begin
                field_t bad;
                bad.key = random_bytes();
                bad.len = 5'd0;
                bad.slot = next_slot();
                burst.push_back(bad);
              end
            end
            burst.push_back(make_field(first.key, int'(first.len)));
            checked.push_back(burst[burst.size() - 1]);
            labels.push_back($sformatf("%s: the key again at distance %0d", name, distance));
            burst.push_back(make_field(first.key, int'(first.len)));
            checked.push_back(burst[burst.size() - 1]);
            labels.push_back($sformatf("%s: the key a third time", name));
            foreach (others[i]) begin
              burst.push_back(make_field(others[i].key, int'(others[i].len)));
              checked.push_back(burst[burst.size() - 1]);
              labels.push_back($sformatf("%s: new key %0d after the repeat", name, i));
            end
            send_burst(burst);
            lookups.push_back(first);
            lookup_labels.push_back($sformatf("%s: the key looked up", name));
            foreach (others[i]) begin
              lookups.push_back(others[i]);
              lookup_labels.push_back($sformatf("%s: new key %0d looked up", name, i));
            end
          end
        end
        drain("repeats in one set");

        // every key of those sets is still stored under its own handle
        writes_before = total_writes;
        burst.delete();
        foreach (lookups[i]) begin
          burst.push_back(make_field(lookups[i].key, int'(lookups[i].len)));
          checked.push_back(burst[i]);
          labels.push_back(lookup_labels[i]);
        end
        send_burst(burst);
        drain("repeats in one set looked up");
        if (total_writes != writes_before) begin
          fail($sformatf("forwarding: %0d inserts when the keys of sets with repeats were looked up again",
                         total_writes - writes_before));
        end
        expect_own_handles(checked, labels, "forwarding, repeats in one set");
      end
      check_idle("forwarding repeats in one set");

      // different keys of one set back to back
      for (int trial = 0; trial < 8; trial++) begin
        field_t ways[4];
        int set;
        set = rand_range(255, 0);
        for (int w = 0; w < 4; w++) begin
          int len;
          len = rand_range(16, 4);
          ways[w] = make_field(new_key(trial % 4, set, len), len);
        end
        burst.delete();
        foreach (ways[w]) burst.push_back(ways[w]);
        for (int w = 3; w >= 0; w--) burst.push_back(make_field(ways[w].key, int'(ways[w].len)));
        for (int i = 0; i < 8; i++) burst.push_back(make_field(ways[(i * 3) % 4].key, int'(ways[(i * 3) % 4].len)));
        send_burst(burst);
      end
      drain("forwarding one set");
      check_idle("forwarding one set");

      // two misses one cycle apart in a set with one free way
      for (int trial = 0; trial < 6; trial++) begin
        field_t held[3];
        field_t x;
        field_t y;
        int bank;
        int set;
        int other;
        int changed;
        bank = trial % 4;
        set = rand_range(255, 0);
        other = (set + 1 + rand_range(200, 0)) % 256;
        burst.delete();
        for (int i = 0; i < 4 + trial; i++) burst.push_back(make_field(new_key(bank, other, 6), 6));
        for (int i = 0; i < 3; i++) begin
          held[i] = make_field(new_key(bank, set, 5 + i), 5 + i);
          burst.push_back(held[i]);
        end
        send_burst(burst);
        drain("part-full set");
        x = make_field(new_key(bank, set, 12), 12);
        y = make_field(new_key(bank, set, 7), 7);
        burst.delete();
        burst.push_back(x);
        burst.push_back(y);
        send_burst(burst);
        pin(x.key, 12, 1'b1);
        pin(y.key, 7, 1'b1);
        burst.delete();
        for (int i = 0; i < 2; i++) begin
          burst.push_back(make_field(x.key, 12));
          burst.push_back(make_field(y.key, 7));
        end
        send_burst(burst);
        drain("two misses");
        send_key(x.key, 12);
        send_key(y.key, 7);
        drain("two misses written");
        pin(x.key, 12, 1'b0);
        pin(y.key, 7, 1'b0);
        changed = 0;
        for (int i = 0; i < 3; i++) begin
          logic [31:0] first;
          first = current_handle(held[i].key, int'(held[i].len));
          send_key(held[i].key, int'(held[i].len));
          drain("part-full set again");
          if (current_handle(held[i].key, int'(held[i].len)) != first) changed++;
        end
        if (changed == 0) fail("a set of four ways still held five keys");
      end
      check_idle("forwarding two misses");

      // a lookup that hits an insert in flight while another set has all four ways pending
      for (int trial = 0; trial < 8; trial++) begin
        field_t key;
        field_t fill[6];
        int bank;
        int set;
        int other;
        bank = trial % 4;
        set = rand_range(255, 0);
        other = (set + 1 + rand_range(200, 0)) % 256;
        key = make_field(new_key(bank, other, 9 + trial), 9 + trial);
        for (int i = 0; i < 6; i++) fill[i] = make_field(new_key(bank, set, 4 + i), 4 + i);
        burst.delete();
        case (trial / 4)
          0: begin
            burst.push_back(key);
            for (int i = 0; i < 6; i++) begin
              burst.push_back(fill[i]);
              burst.push_back(make_field(key.key, int'(key.len)));
            end
          end
          default: begin
            for (int i = 0; i < 4; i++) burst.push_back(fill[i]);
            burst.push_back(key);
            burst.push_back(fill[4]);
            for (int i = 0; i < 3; i++) burst.push_back(make_field(key.key, int'(key.len)));
            burst.push_back(fill[5]);
          end
        endcase
        for (int i = 0; i < 4; i++) burst.push_back(make_field(key.key, int'(key.len)));
        pin(key.key, int'(key.len), 1'b1);
        send_burst(burst);
        drain("pending set");
        pin(key.key, int'(key.len), 1'b0);
      end
      check_idle("forwarding pending set");

      // a small pool of keys in random order: at most four keys a set, so no key may change its handle
      begin
        field_t pool[$];
        for (int bank = 1; bank < 3; bank++) begin
          for (int set = 0; set < 6; set++) begin
            for (int i = 0; i < 4; i++) begin
              int len;
              len = rand_range(16, 4);
              pool.push_back(make_field(new_key(bank, 40 + 13 * set, len), len));
            end
          end
        end
        sink_ready_pct = 70;
        for (int chunk = 0; chunk < 30; chunk++) begin
          burst.delete();
          for (int i = 0; i < 50; i++) begin
            int index;
            index = rand_range(pool.size() - 1, 0);
            burst.push_back(make_field(pool[index].key, int'(pool[index].len)));
          end
          send_burst(burst);
          wait_sent();
        end

        // six keys a set: evictions allowed, consistency still checked
        pool.delete();
        for (int set = 0; set < 3; set++) begin
          for (int i = 0; i < 6; i++) begin
            int len;
            len = rand_range(16, 4);
            pool.push_back(make_field(new_key(3, 100 + set, len), len));
          end
        end
        for (int chunk = 0; chunk < 16; chunk++) begin
          burst.delete();
          for (int i = 0; i < 50; i++) begin
            int index;
            index = rand_range(pool.size() - 1, 0);
            burst.push_back(make_field(pool[index].key, int'(pool[index].len)));
          end
          send_burst(burst);
          wait_sent();
        end
        sink_ready_pct = 100;
      end
      drain("forwarding pool");
      check_idle("forwarding pool");

      // exact victims, each pointer start
      for (int start = 0; start < 4; start++) victim_round(start, start);

      // new keys of one set back to back, in three orders of the groups
      for (int order = 0; order < 3; order++) set_bursts(order);
      check_idle("forwarding set bursts");
    endtask

    // after a clear, 64 sets a bank hold 0, 1, 2 or 3 keys; each then takes new keys up to four in consecutive
    // fields, and none of its keys may be displaced. Groups of one bank follow each other closely, so that the
    // bank has inserts pending in every entry of its in-flight table.
    static task automatic set_bursts(input int order);
      field_t checked[$];
      string labels[$];
      field_t burst[$];
      field_t group_keys[256][$];
      int group_bank[256];
      int group_set[256];
      int group_held[256];
      field_t filler_keys[4][$];
      int filler_sets[4][$];
      int groups[$];
      longint writes_before;
      string what;
      what = $sformatf("set bursts in order %0d", order);
      clear_tables(what);
      reg_write(REG_CTRL, CTRL_ENABLE);

      // keys held before, and eight other sets a bank for the fields between groups
      burst.delete();
      for (int bank = 0; bank < 4; bank++) begin
        int sets[$];
        shuffled_sets(sets);
        for (int i = 0; i < 64; i++) begin
          int g;
          g = 64 * bank + i;
          group_bank[g] = bank;
          group_set[g] = sets[i];
          group_held[g] = i % 4;
          for (int k = 0; k < group_held[g]; k++) begin
            int len;
            len = rand_range(16, 4);
            group_keys[g].push_back(make_field(new_key(bank, sets[i], len), len));
            burst.push_back(group_keys[g][k]);
            checked.push_back(group_keys[g][k]);
            labels.push_back($sformatf("bank %0d set %0d: key %0d, held before", bank, sets[i], k));
          end
        end
        for (int i = 64; i < 72; i++) begin
          filler_sets[bank].push_back(sets[i]);
          for (int k = 0; k < 2; k++) begin
            int len;
            len = rand_range(16, 4);
            filler_keys[bank].push_back(make_field(new_key(bank, sets[i], len), len));
            burst.push_back(filler_keys[bank][filler_keys[bank].size() - 1]);
          end
        end
      end
      send_burst(burst);
      drain(what);

      // groups by bank, banks in turn, or at random
      for (int g = 0; g < 256; g++) groups.push_back((order == 1) ? 64 * (g % 4) + g / 4 : g);
      if (order == 2) shuffle_ints(groups);
      burst.delete();
      foreach (groups[n]) begin
        int g;
        int pattern;
        g = groups[n];
        repeat (rand_range(3, 0)) begin
          int bank;
          int index;
          int len;
          field_t bad;
          bank = rand_range(3, 0);
          case (rand_range(2, 0))
            0: begin
              index = rand_range(filler_keys[bank].size() - 1, 0);
              burst.push_back(make_field(filler_keys[bank][index].key, int'(filler_keys[bank][index].len)));
            end
            1: begin
              len = rand_range(16, 4);
              burst.push_back(make_field(new_key(bank, filler_sets[bank][rand_range(7, 0)], len), len));
            end
            default: begin
              bad.key = random_bytes();
              bad.len = (rand_range(1, 0) == 0) ? 5'd0 : 5'(rand_range(31, 17));
              bad.slot = next_slot();
              burst.push_back(bad);
            end
          endcase
        end

        // short and long keys in several orders
        pattern = rand_range(3, 0);
        for (int k = group_held[g]; k < 4; k++) begin
          int len;
          case (pattern)
            0: len = rand_range(8, 4);
            1: len = rand_range(16, 9);
            2: len = (k % 2 == 0) ? rand_range(8, 4) : rand_range(16, 9);
            default: len = rand_range(16, 4);
          endcase
          group_keys[g].push_back(make_field(new_key(group_bank[g], group_set[g], len), len));
          burst.push_back(group_keys[g][k]);
          checked.push_back(group_keys[g][k]);
          labels.push_back($sformatf("bank %0d set %0d: key %0d, new in a group of %0d after %0d held", group_bank[g],
                                     group_set[g], k, 4 - group_held[g], group_held[g]));
        end
      end

      // every key looked up right behind the groups, and again once all writes are done
      for (int round = 0; round < 2; round++) begin
        int keys[$];
        string when;
        when = "behind the groups";
        if (round == 1) when = "after the writes";
        for (int i = 0; i < 1024; i++) keys.push_back(i);
        shuffle_ints(keys);
        if (round == 1) begin
          send_burst(burst);
          drain(what);
          writes_before = total_writes;
          burst.delete();
        end
        foreach (keys[i]) begin
          int g;
          int k;
          g = keys[i] / 4;
          k = keys[i] % 4;
          burst.push_back(make_field(group_keys[g][k].key, int'(group_keys[g][k].len)));
          checked.push_back(burst[burst.size() - 1]);
          labels.push_back($sformatf("bank %0d set %0d: key %0d looked up %s", group_bank[g], group_set[g], k, when));
        end
      end
      send_burst(burst);
      drain(what);
      if (total_writes != writes_before) begin
        fail($sformatf("%s: %0d inserts when every key of the groups was looked up again", what,
                       total_writes - writes_before));
      end
      expect_own_handles(checked, labels, what);
      check_idle(what);
    endtask

    // five keys of one set after a clear, one field at a time, so no insert is pending: the pointer of the bank is 0
    // after the clear and moves on by one at every insert, and a full set gives up the way that it names.
    static task automatic victim_round(input int bank, input int start);
      field_t keys[5];
      logic [31:0] handles[5];
      int ways[4];
      int order[$];
      int pointer;
      int set;
      string what;
      what = $sformatf("victim round in bank %0d from pointer %0d", bank, start);
      clear_tables(what);
      reg_write(REG_CTRL, CTRL_ENABLE);
      set = rand_range(255, 0);
      for (int i = 0; i < start; i++) begin
        send(make_field(new_key(bank, (set + 1 + i) % 256, 6), 6));
        drain(what);
      end
      pointer = start;
      for (int i = 0; i < 5; i++) begin
        int len;
        len = rand_range(16, 4);
        keys[i] = make_field(new_key(bank, set, len), len);
        handles[i] = 0;
      end
      foreach (ways[w]) ways[w] = -1;

      // inserts, then lookups back and forth
      order = '{0, 1, 2, 3, 4, 4, 3, 2, 1, 0, 0, 1, 2, 3, 4};
      foreach (order[n]) begin
        int k;
        int way;
        longint writes_before;
        logic [31:0] handle;
        k = order[n];
        way = -1;
        foreach (ways[w]) if (ways[w] == k) way = w;
        writes_before = total_writes;
        send_key(keys[k].key, int'(keys[k].len));
        drain(what);
        handle = current_handle(keys[k].key, int'(keys[k].len));
        if (way >= 0) begin
          if (total_writes != writes_before || handle != handles[k]) begin
            fail($sformatf("%s, field %0d: K%0d should hit in way %0d with handle %0d, got handle %0d%s", what, n, k + 1,
                           way, handles[k], handle, (total_writes != writes_before) ? " and an insert" : ""));
            return;
          end
        end else begin
          foreach (ways[w]) if (ways[w] < 0 && way < 0) way = w;
          if (way < 0) way = pointer;
          if (total_writes != writes_before + 1 || handle == 0 || handle == handles[k]) begin
            fail($sformatf("%s, field %0d: K%0d should be inserted into way %0d%s, got handle %0d (before %0d) and %0d writes",
                           what, n, k + 1, way, (ways[way] < 0) ? "" : $sformatf(" in place of K%0d", ways[way] + 1),
                           handle, handles[k], total_writes - writes_before));
            return;
          end
          ways[way] = k;
          handles[k] = handle;
          pointer = (pointer + 1) % 4;
        end
      end
    endtask

    // the pointer of a drained bank, one step for each of its inserts since the last clear
    static function automatic int bank_pointer(int bank);
      int count;
      count = 0;
      foreach (writes[h]) begin
        if (key_bank(writes[h].id[127:0], writes[h].id[132:128]) == bank) count++;
      end
      return count % 4;
    endfunction

    // a set of the bank that no key has reached since the last clear
    static function automatic int fresh_set(int bank);
      int set;
      set = rand_range(255, 0);
      for (int i = 0; i < 256 && place_keys.exists(256 * bank + set); i++) set = (set + 1) % 256;
      return set;
    endfunction

    // one field of a key alone, which must hit with the handle that the key has, or else be inserted anew
    static task automatic look_up_alone(input field_t key, input bit stored, input string what);
      longint writes_before;
      logic [31:0] previous;
      logic [31:0] handle;
      previous = current_handle(key.key, int'(key.len));
      writes_before = total_writes;
      send_key(key.key, int'(key.len));
      drain(what);
      handle = current_handle(key.key, int'(key.len));
      if (stored && (total_writes != writes_before || handle != previous)) begin
        fail($sformatf("%s: should hit with handle %0d, got handle %0d and %0d inserts", what, previous, handle,
                       total_writes - writes_before));
      end
      if (!stored && (total_writes != writes_before + 1 || handle == 0 || handle == previous)) begin
        fail($sformatf("%s: should be inserted again, got handle %0d (before %0d) and %0d inserts", what, handle,
                       previous, total_writes - writes_before));
      end
    endtask

    // Five new keys of one full set back to back, from a pointer that does not name way 0. The first four take the
    // pointer's way and the three after it; the fifth finds every way pending, the fourth one stage ahead included,
    // and waits until the first is written. The first key's way is then the only one free, so the fifth displaces it.
    static task automatic full_set_burst(input int bank, input int start);
      field_t keys[5];
      field_t burst[$];
      longint writes_before;
      int set;
      string what;
      set = fresh_set(bank);
      what = $sformatf("full set burst in bank %0d set %0d from pointer %0d", bank, set, start);

      // the set full, then the pointer moved on by inserts elsewhere
      for (int i = 0; i < 4; i++) burst.push_back(make_field(new_key(bank, set, 4 + 3 * i), 4 + 3 * i));
      send_burst(burst);
      drain(what);
      burst.delete();
      while ((bank_pointer(bank) + burst.size()) % 4 != start) begin
        burst.push_back(make_field(new_key(bank, fresh_set(bank), 6), 6));
      end
      if (burst.size() > 0) begin
        send_burst(burst);
        drain(what);
      end

      writes_before = total_writes;
      burst.delete();
      for (int i = 0; i < 5; i++) begin
        int len;
        len = rand_range(16, 4);
        keys[i] = make_field(new_key(bank, set, len), len);
        burst.push_back(keys[i]);
      end
      send_burst(burst);
      drain(what);
      if (total_writes != writes_before + 5) begin
        fail($sformatf("%s: %0d inserts of five new keys", what, total_writes - writes_before));
      end
      for (int i = 1; i < 5; i++) look_up_alone(keys[i], 1'b1, $sformatf("%s: key %0d", what, i + 1));
      look_up_alone(keys[0], 1'b0, $sformatf("%s: key 1, displaced by key 5", what));
    endtask

    // A written insert no longer counts as pending, although its entry stays in the table until its arena write
    // leaves. With the fabric stopped and the engine full of another bank's writes, the first four writes of this bank
    // take its credits and its later inserts keep their entries, so the insert under test is written behind as many
    // held entries as waiting asks. Grants do not wait for the fabric, so a hundred cycles see every insert written.
    static task automatic held_write_victim(input int bank, input int waiting);
      field_t held[3];
      field_t inserted;
      field_t newest;
      field_t burst[$];
      longint writes_before;
      int pointer;
      int other;
      int set;
      int steps;
      int count;
      string what;
      other = (bank + 1) % 4;
      set = fresh_set(bank);
      what = $sformatf("held write in bank %0d set %0d behind %0d entries", bank, set, waiting);

      // ways 0 to 2 of the set
      for (int i = 0; i < 3; i++) begin
        held[i] = make_field(new_key(bank, set, 5 + 4 * i), 5 + 4 * i);
        burst.push_back(held[i]);
      end
      send_burst(burst);
      drain(what);
      pointer = bank_pointer(bank);
      writes_before = total_writes;

      // fabric stopped, engine full
      axi_aw_ready_pct = 0;
      axi_w_ready_pct = 0;
      burst.delete();
      for (int i = 0; i < 12; i++) burst.push_back(make_field(new_key(other, -1, 10), 10));
      send_burst(burst);
      wait_sent();
      wait_cycles(100);

      // write credits of the bank, then the held entries
      burst.delete();
      for (int i = 0; i < 4; i++) burst.push_back(make_field(new_key(bank, (set + 1 + i) % 256, 7), 7));
      send_burst(burst);
      wait_sent();
      wait_cycles(100);
      if (waiting > 0) begin
        burst.delete();
        for (int i = 0; i < waiting; i++) burst.push_back(make_field(new_key(bank, (set + 5 + i) % 256, 8), 8));
        send_burst(burst);
        wait_sent();
        wait_cycles(100);
      end

      // the insert takes way 3, and enough inserts elsewhere follow for the pointer to name way 3 again
      steps = (3 - (pointer + 4 + waiting + 1) % 4 + 4) % 4;
      inserted = make_field(new_key(bank, set, 12), 12);
      burst.delete();
      burst.push_back(inserted);
      for (int i = 0; i < steps; i++) burst.push_back(make_field(new_key(bank, (set + 9 + i) % 256, 9), 9));
      send_burst(burst);
      wait_sent();
      wait_cycles(100);
      newest = make_field(new_key(bank, set, 14), 14);
      send(newest);
      wait_sent();
      wait_cycles(100);

      axi_aw_ready_pct = 100;
      axi_w_ready_pct = 100;
      drain(what);
      count = 12 + 4 + waiting + 1 + steps + 1;
      if (total_writes != writes_before + count) begin
        fail($sformatf("%s: %0d inserts of %0d new keys", what, total_writes - writes_before, count));
      end
      for (int i = 0; i < 3; i++) look_up_alone(held[i], 1'b1, $sformatf("%s: key of way %0d", what, i));
      look_up_alone(newest, 1'b1, $sformatf("%s: new key at the pointer", what));
      look_up_alone(inserted, 1'b0, $sformatf("%s: written key, displaced from the way that the pointer named", what));
    endtask

    // every key to one bank
    static task automatic run_one_bank();
      field_t burst[$];
      field_t key;
      longint writes_before;
      watchdog_cycles = 30000;
      traffic_defaults();
      power_on();
      start_block("one_bank");

      traffic_bank = 2;
      traffic_new_pct = 100;
      traffic_len_min = 4;
      run_fields(1500);
      drain("one bank, all new");
      check_idle("one bank, all new");

      // one key in every cycle
      key = make_field(new_key(0, -1, 9), 9);
      writes_before = total_writes;
      burst.delete();
      for (int i = 0; i < 500; i++) burst.push_back(make_field(key.key, 9));
      send_burst(burst);
      drain("one key repeating");
      if (total_writes != writes_before + 1) fail($sformatf("one key repeating gave %0d inserts", total_writes - writes_before));

      // two keys of one set, alternating
      begin
        field_t a;
        field_t b;
        a = make_field(new_key(1, 200, 16), 16);
        b = make_field(new_key(1, 200, 15), 15);
        burst.delete();
        for (int i = 0; i < 200; i++) begin
          burst.push_back(make_field(a.key, 16));
          burst.push_back(make_field(b.key, 15));
        end
        send_burst(burst);
      end

      // all new keys to one set, with repeats of the newest
      burst.delete();
      for (int i = 0; i < 200; i++) begin
        field_t newest;
        int len;
        len = 4 + i % 13;
        newest = make_field(new_key(3, 77, len), len);
        burst.push_back(newest);
        if (i > 0) burst.push_back(make_field(key.key, int'(key.len)));
        key = newest;
      end
      send_burst(burst);
      drain("one set");
      check_idle("one set");

      // only hits, all in one bank
      traffic_pool.delete();
      traffic_bank = 1;
      traffic_new_pct = 100;
      run_fields(64);
      drain("one bank fill");
      traffic_new_pct = 0;
      run_fields(1500);
      drain("one bank, all hits");
      check_idle("one bank, all hits");

      // hits in one bank at one field a cycle, after a few keys warm it
      clear_tables("one bank rate");
      reg_write(REG_CTRL, CTRL_ENABLE);
      source_valid_pct = 100;
      sink_ready_pct = 100;
      for (int bank = 0; bank < 4; bank++) begin
        field_t warm[$];
        field_t mix[4];
        int sets[$];
        longint writes_before;
        shuffled_sets(sets);
        burst.delete();
        for (int i = 0; i < 8; i++) begin
          int len;
          len = rand_range(16, 4);
          warm.push_back(make_field(new_key(bank, sets[i], len), len));
          burst.push_back(warm[i]);
        end
        for (int i = 0; i < 4; i++) begin
          int len;
          len = rand_range(16, 4);
          mix[i] = make_field(new_key(bank, sets[8 + i], len), len);
          burst.push_back(mix[i]);
        end
        send_burst(burst);
        drain("one bank rate warm-up");
        writes_before = total_writes;
        burst.delete();
        for (int i = 0; i < ((bank == 2) ? 2000 : 600); i++) begin
          int index;
          index = rand_range(7, 0);
          burst.push_back(make_field(warm[index].key, int'(warm[index].len)));
        end
        send_at_rate(burst, $sformatf("one_bank: hits in bank %0d", bank));

        // four keys of four sets: in turn, at random and in runs
        burst.delete();
        for (int i = 0; i < 200; i++) burst.push_back(make_field(mix[i % 4].key, int'(mix[i % 4].len)));
        for (int i = 0; i < 200; i++) begin
          int index;
          index = rand_range(3, 0);
          burst.push_back(make_field(mix[index].key, int'(mix[index].len)));
        end
        while (burst.size() < 800) begin
          int index;
          index = rand_range(3, 0);
          repeat (rand_range(8, 1)) burst.push_back(make_field(mix[index].key, int'(mix[index].len)));
        end
        send_at_rate(burst, $sformatf("one_bank: four keys of four sets in bank %0d", bank));
        drain("one bank rate");
        if (total_writes != writes_before) begin
          fail($sformatf("one_bank: hits in bank %0d gave %0d inserts", bank, total_writes - writes_before));
        end
      end
      check_idle("one bank rate");

      // five new keys of one full set back to back
      for (int bank = 0; bank < 4; bank++) full_set_burst(bank, 1 + bank % 3);
      check_idle("full set bursts");
    endtask

    static function automatic void shuffle_ints(ref int values[$]);
      for (int i = values.size() - 1; i > 0; i--) begin
        int j;
        int value;
        j = rand_range(i, 0);
        value = values[i];
        values[i] = values[j];
        values[j] = value;
      end
    endfunction

    static function automatic void shuffled_sets(output int sets[$]);
      sets.delete();
      for (int i = 0; i < 256; i++) sets.push_back(i);
      shuffle_ints(sets);
    endfunction

    static function automatic field_t key_outside(int place, int len);
      logic [127:0] key;
      for (int attempt = 0; attempt < 100; attempt++) begin
        key = new_key(-1, -1, len);
        if (key_place(key, 5'(len)) != place) return make_field(key, len);
      end
      fail("no key outside the place found");
      return make_field(key, len);
    endfunction

    // arena limit, odd pointer and page ends
    static task automatic run_arena_full();
      field_t burst[$];
      field_t key;
      watchdog_cycles = 40000;
      traffic_defaults();
      power_on();
      wait_clear_done("arena_full");
      set_base(48'h00A5_5A5A_F000);
      reg_write(REG_CTRL, CTRL_ENABLE);

      // one-granule keys up to the end of the first 4 KB page, then a two-granule key at the odd pointer
      burst.delete();
      for (int i = 0; i < 510; i++) begin
        int len;
        len = rand_range(8, 1);
        burst.push_back(make_field(new_key(-1, -1, len), len));
      end
      send_burst(burst);
      drain("page fill");
      if (arena_pointer != 511) fail($sformatf("pointer %0d after 510 one-granule keys", arena_pointer));
      key = make_field(new_key(-1, -1, 12), 12);
      send(key);
      drain("odd pointer");
      if (current_handle(key.key, 12) != 512) fail($sformatf("two-granule key at pointer 511 got handle %0d", current_handle(key.key, 12)));
      key = make_field(new_key(-1, -1, 5), 5);
      send(key);
      drain("after the skip");
      if (current_handle(key.key, 5) != 514) fail($sformatf("one-granule key after the skip got handle %0d", current_handle(key.key, 5)));
      traffic_new_pct = 70;
      run_fields(1500);
      drain("pages");
      check_idle("pages");

      // a small arena that fills
      clear_tables("small arena");
      set_limit(64);
      reg_write(REG_CTRL, CTRL_ENABLE);
      traffic_pool.delete();
      traffic_new_pct = 60;
      run_fields(150);
      drain("small arena");
      key = make_field(new_key(-1, -1, 12), 12);
      burst.delete();
      for (int i = 0; i < 3; i++) burst.push_back(make_field(key.key, 12));
      send_burst(burst);
      drain("refused key repeated");
      if (current_handle(key.key, 12) != 0) fail("a two-granule key got a handle in a full arena");
      check_idle("small arena");

      // one granule left: a two-granule and a one-granule key of one full set, one cycle apart
      for (int limit = 40; limit <= 41; limit++) begin
        field_t held[4];
        field_t fillers[$];
        field_t wide;
        field_t narrow;
        int set;
        int nulls;
        clear_tables("last granule");
        set_limit(limit);
        reg_write(REG_CTRL, CTRL_ENABLE);
        set = rand_range(255, 0);
        burst.delete();
        for (int i = 0; i < 4; i++) begin
          held[i] = make_field(new_key(1, set, 4 + i), 4 + i);
          burst.push_back(held[i]);
        end
        for (int i = 0; i < limit - 6; i++) begin
          fillers.push_back(key_outside(256 + set, rand_range(8, 1)));
          burst.push_back(fillers[i]);
        end
        send_burst(burst);
        drain("last granule fill");
        if (arena_pointer != limit - 1) fail($sformatf("pointer %0d, expected %0d", arena_pointer, limit - 1));
        reg_expect(REG_ALLOC_PTR, 32'(limit - 1), 32'hFFFF_FFFF, "ALLOC_PTR with one granule left");
        wide = make_field(new_key(1, set, 16), 16);
        narrow = make_field(new_key(1, set, 8), 8);
        burst.delete();
        burst.push_back(wide);
        burst.push_back(narrow);
        send_burst(burst);
        drain("last granule");
        if (current_handle(wide.key, 16) != 0) fail("a 16-byte key got a handle with one granule left");
        if (current_handle(narrow.key, 8) != 32'(limit - 1)) begin
          fail($sformatf("the 8-byte key got handle %0d with one granule left at %0d", current_handle(narrow.key, 8), limit - 1));
        end
        burst.delete();
        for (int i = 0; i < 4; i++) burst.push_back(make_field(held[i].key, int'(held[i].len)));
        send_burst(burst);
        drain("set after the last granule");
        nulls = 0;
        for (int i = 0; i < 4; i++) begin
          if (current_handle(held[i].key, int'(held[i].len)) == 0) nulls++;
        end
        if (nulls != 1) fail($sformatf("%0d keys of the full set lost, expected exactly the victim of the 8-byte key", nulls));
        burst.delete();
        foreach (fillers[i]) burst.push_back(make_field(fillers[i].key, int'(fillers[i].len)));
        burst.push_back(make_field(narrow.key, 8));
        burst.push_back(make_field(wide.key, 16));
        send_burst(burst);
        drain("keys after the last granule");
        check_idle("last granule");

        // room again: the refused key is inserted
        if (limit == 41) begin
          set_limit(limit + 8);
          send_key(wide.key, 16);
          drain("raised limit");
          if (current_handle(wide.key, 16) == 0) fail("the 16-byte key is still refused after ARENA_LIMIT was raised");
          check_idle("raised limit");
        end
      end
    endtask

    // a fatal write response and the recovery by rst_n
    static task automatic write_error_case(input string what, input logic [1:0] resp, input int after);
      longint accepted;
      longint patches;
      int count;
      logic [31:0] value;
      axi_b_delay_min = 20;
      axi_b_delay_max = 60;
      axi_aw_ready_pct = 80;
      axi_w_ready_pct = 80;
      axi_exokay_pct = 20;
      traffic_new_pct = 40;
      failed_handle = -1;
      axi_error_resp = resp;
      axi_error_at = axi_write_count + after;
      source_auto = 1'b1;
      count = 0;
      while (!write_error_seen && count < 20000) begin
        @(negedge clk);
        count++;
      end
      if (!write_error_seen) fail($sformatf("%s: the failing response was never given", what));
      wait_cycles(2000);
      accepted = total_accepted;
      patches = total_patches;
      for (int i = 0; i < 1000; i++) begin
        @(negedge clk);
        if (fld_ready !== 1'b0) begin
          fail($sformatf("%s: fld_ready is 1 after a fatal write response", what));
          break;
        end
      end
      if (total_accepted != accepted) fail($sformatf("%s: fields accepted after a fatal write response", what));
      if (total_patches != patches) fail($sformatf("%s: patches still sent long after a fatal write response", what));
      if (outstanding != 0 || aw_queue.size() != 0 || w_queue.size() != 0) fail($sformatf("%s: granted writes did not complete", what));
      if (expected.size() == 0) fail($sformatf("%s: no patch held back", what));
      else if (!expected[0].good || expected[0].id !== failed_key) begin
        fail($sformatf("%s: the oldest patch held back is not the field that inserted the key of handle %0d", what, failed_handle));
      end
      reg_expect(REG_STATUS, 32'h20, 32'h20, {what, ": STATUS.WRITE_ERROR"});
      reg_expect(REG_ERROR_HANDLE, 32'(failed_handle), 32'hFFFF_FFFF, {what, ": ERROR_HANDLE"});
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, {what, ": CTRL"});
      block_from = cycle;
      block_to = 64'h7FFF_FFFF_FFFF_FFFF;
      source_auto = 1'b0;
      axi_error_at = -1;
      pulse_reset(1'b1, 1'b0, 50.0);
      wait_clear_done({what, " reset"});
      reg_read(REG_STATUS, value);
      if (value[STATUS_WRITE_ERROR]) fail($sformatf("%s: STATUS.WRITE_ERROR survives rst_n", what));
      reg_expect(REG_ERROR_HANDLE, 32'd0, 32'hFFFF_FFFF, {what, ": ERROR_HANDLE after rst_n"});
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    static task automatic run_axi();
      watchdog_cycles = 60000;
      traffic_defaults();
      power_on();
      start_block("axi");

      // slow, uneven fabric
      axi_aw_ready_pct = 30;
      axi_w_ready_pct = 40;
      axi_b_delay_min = 100;
      axi_b_delay_max = 300;
      axi_exokay_pct = 30;
      traffic_new_pct = 40;
      run_fields(1200);
      drain("slow responses");
      check_idle("slow responses");
      axi_aw_ready_pct = 100;
      axi_w_ready_pct = 10;
      axi_b_delay_min = 1;
      axi_b_delay_max = 5;
      run_fields(400);
      axi_aw_ready_pct = 10;
      axi_w_ready_pct = 100;
      run_fields(400);
      drain("skewed channels");
      check_idle("skewed channels");

      write_error_case("SLVERR", 2'b10, 40);
      traffic_defaults();
      run_fields(300);
      write_error_case("DECERR", 2'b11, 25);
      traffic_defaults();
      run_fields(500);
      drain("after write errors");
      check_idle("after write errors");

      // inserts written while the fabric holds back their arena writes
      traffic_defaults();
      for (int waiting = 0; waiting < 4; waiting++) held_write_victim(waiting, waiting);
      check_idle("held writes");
    endtask

    // random valid and ready, long sink stalls, bad lengths
    static task automatic run_stalls();
      longint accepted;
      field_t burst[$];
      watchdog_cycles = 40000;
      traffic_defaults();
      power_on();
      start_block("stalls");

      source_valid_pct = 60;
      sink_ready_pct = 50;
      traffic_bad_pct = 10;
      traffic_new_pct = 30;
      run_fields(2000);
      drain("random valid and ready");
      check_idle("random valid and ready");

      // sink stopped while fields keep coming, most of them to one bank
      source_valid_pct = 100;
      sink_ready_pct = 100;
      traffic_bad_pct = 3;
      traffic_bank = 2;
      traffic_bank_pct = 70;
      traffic_new_pct = 30;
      sink_stall_until = cycle + 3000;
      accepted = total_accepted;
      source_auto = 1'b1;
      wait_cycles(2900);
      if (total_accepted - accepted > IN_FLIGHT_LIMIT) fail("more than 256 fields taken while the sink was stopped");
      if (max_in_flight > IN_FLIGHT_LIMIT) fail("more than 256 fields in flight");
      $display("stalls: %0d fields taken while the sink was stopped", total_accepted - accepted);
      wait_cycles(600);
      drain("stopped sink");
      check_idle("stopped sink");

      // sink in bursts
      traffic_bank = -1;
      source_valid_pct = 80;
      source_auto = 1'b1;
      for (int i = 0; i < 20; i++) begin
        sink_stall_until = cycle + rand_range(200, 40);
        wait_cycles(int'(sink_stall_until - cycle) + rand_range(60, 10));
      end
      drain("sink bursts");
      check_idle("sink bursts");

      // bad lengths alone and between good fields
      burst.delete();
      for (int i = 0; i < 32; i++) begin
        field_t f;
        f.key = random_bytes();
        f.len = (i == 0) ? 5'd0 : 5'(16 + i % 16);
        if (f.len <= 5'd16) f.len = 5'd0;
        f.slot = next_slot();
        burst.push_back(f);
        if (i % 4 == 3) burst.push_back(make_field(new_key(-1, -1, 16), 16));
      end
      send_burst(burst);
      drain("bad lengths");
      check_idle("bad lengths");
    endtask

    // reset values of the register map
    static task automatic expect_reset_values(input string what, input bit after_power_on);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
      reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, {what, ": CTRL"});
      reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ": STATUS"});
      reg_expect(REG_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, {what, ": BIST_FAIL"});
      reg_expect(REG_ARENA_BASE_LO, 32'd0, 32'hFFFF_FFFF, {what, ": ARENA_BASE_LO"});
      reg_expect(REG_ARENA_BASE_HI, 32'd0, 32'hFFFF_FFFF, {what, ": ARENA_BASE_HI"});
      reg_expect(REG_ARENA_LIMIT, ARENA_LIMIT_RESET, 32'hFFFF_FFFF, {what, ": ARENA_LIMIT"});
      reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, {what, ": ALLOC_PTR"});
      reg_expect(REG_ERROR_HANDLE, 32'd0, 32'hFFFF_FFFF, {what, ": ERROR_HANDLE"});
      for (int i = 0; i < 5; i++) begin
        reg_expect(REG_FIELDS + 12'(4 * i), 32'd0, 32'hFFFF_FFFF, {what, ": counter"});
      end
      reg_expect(REG_PARITY_ERRORS, 32'd0, 32'hFFFF_FFFF, {what, ": PARITY_ERRORS"});
      if (after_power_on) reg_expect(REG_BIST_CYCLES, 32'd0, 32'hFFFF_FFFF, {what, ": BIST_CYCLES"});
    endtask

    // an access in the first pclk cycle after rst_n rises; the clk side may still count as in reset
    static task automatic access_after_clock_reset(input string what);
      apb_result_t result;
      int id;
      apb_queue(1'b0, REG_ID, '0, id);
      apb_wait(id, result);
      if (result.abandoned) fail($sformatf("%s: access after rst_n abandoned", what));
      else if (!result.error && result.data !== ID_VALUE) fail($sformatf("%s: ID reads %h right after rst_n", what, result.data));
      else if (result.error && result.data !== 32'd0) fail($sformatf("%s: read with PSLVERR returned %h", what, result.data));
    endtask

    static task automatic run_registers();
      apb_result_t result;
      apb_result_t start;
      logic [31:0] value;
      longint accepted;
      longint busy_seen_cycle;
      int id;
      logic [11:0] unused[7];
      logic [11:0] read_only[9];
      logic [31:0] patterns[4];
      watchdog_cycles = 80000;
      traffic_defaults();

      // an access in the first pclk cycle after both resets, during the table clear
      rst_n = 1'b0;
      presetn = 1'b0;
      #(60.0);
      @(negedge pclk);
      #(1.0);
      rst_n = 1'b1;
      presetn = 1'b1;
      apb_queue(1'b0, REG_STATUS, '0, id);
      apb_wait(id, result);
      if (result.error || result.abandoned) fail("first access after both resets not served");
      else if (!result.data[STATUS_CLEARING]) fail($sformatf("STATUS %h during the clear after rst_n", result.data));
      wait_clear_done("registers");
      expect_reset_values("registers after power-on", 1'b1);

      // byte address bits 1:0 are ignored
      for (int i = 1; i < 4; i++) reg_expect(REG_ID + 12'(i), ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");
      reg_expect(REG_ARENA_LIMIT + 12'd3, ARENA_LIMIT_RESET, 32'hFFFF_FFFF, "ARENA_LIMIT at an unaligned address");

      // unused addresses
      unused = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
      foreach (unused[i]) begin
        expect_error(1'b0, unused[i], '0, "read of an unused address");
        expect_error(1'b1, unused[i], 32'hFFFF_FFFF, "write of an unused address");
      end
      expect_reset_values("registers after unused writes", 1'b1);

      // read-write registers
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      foreach (patterns[i]) begin
        reg_write(REG_ARENA_BASE_LO, patterns[i]);
        reg_write(REG_ARENA_BASE_HI, ~patterns[i]);
        reg_write(REG_ARENA_LIMIT, patterns[i] ^ 32'h0F0F_0F0F);
        reg_expect(REG_ARENA_BASE_LO, patterns[i] & 32'hFFFF_F000, 32'hFFFF_FFFF, "ARENA_BASE_LO");
        reg_expect(REG_ARENA_BASE_HI, ~patterns[i] & 32'h0000_FFFF, 32'hFFFF_FFFF, "ARENA_BASE_HI");
        reg_expect(REG_ARENA_LIMIT, (patterns[i] ^ 32'h0F0F_0F0F) & 32'h001F_FFFF, 32'hFFFF_FFFF, "ARENA_LIMIT");
      end
      reg_write(REG_ARENA_BASE_LO, 32'd0);
      reg_write(REG_ARENA_BASE_HI, 32'd0);
      reg_write(REG_ARENA_LIMIT, ARENA_LIMIT_RESET);

      // read-only registers ignore writes without an error
      read_only = '{REG_ID, REG_BIST_FAIL, REG_ALLOC_PTR, REG_ERROR_HANDLE, REG_FIELDS, REG_HITS, REG_INSERTS,
                    REG_PARITY_ERRORS, REG_BIST_CYCLES};
      foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_write(REG_NULLS, 32'h1234_5678);
      reg_write(REG_BAD_LENGTH, 32'h8765_4321);
      reg_write(REG_STATUS, 32'hFFFF_FFAF);
      expect_reset_values("registers after read-only writes", 1'b1);

      // BIST_START with ENABLE set is refused
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_BIST_START);
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after ENABLE and BIST_START");
      reg_expect(REG_STATUS, 32'h10, 32'h1C, "STATUS after a refused BIST_START");
      reg_write(REG_STATUS, 32'h10);
      reg_expect(REG_STATUS, 32'h00, 32'h1C, "STATUS.BIST_REFUSED after writing 1 to it");

      // counters over traffic with bad lengths
      traffic_new_pct = 40;
      traffic_bad_pct = 5;
      run_fields(600);
      drain("registers traffic");
      check_idle("registers traffic");

      // CTRL.CLEAR keeps the counters
      clear_tables("registers clear");
      check_counters("counters after CTRL.CLEAR");
      reg_write(REG_CTRL, CTRL_ENABLE);
      traffic_new_pct = 0;
      run_fields(300);
      drain("after CTRL.CLEAR");
      check_idle("after CTRL.CLEAR");

      // CTRL.CLEAR while fields are in flight waits for idle
      sink_ready_pct = 40;
      axi_b_delay_min = 80;
      axi_b_delay_max = 120;
      traffic_new_pct = 30;
      source_auto = 1'b1;
      wait_cycles(300);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
      accepted = total_accepted;
      wait_cycles(2500);
      if (total_accepted == accepted) fail("no field accepted after a clear that waited for idle");
      if (epoch_pending) fail("the clear written while busy never ended");
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after a clear written while busy");
      sink_ready_pct = 100;
      drain("clear while busy");
      check_idle("clear while busy");

      // accesses during BIST
      reg_write(REG_CTRL, 32'd0);
      check_idle("before BIST");
      meta_rule(1'b0);
      apb_access(1'b1, REG_CTRL, CTRL_BIST_START, start);
      if (start.error || start.abandoned) fail("BIST start write failed");
      epoch_pending = 1'b1;
      bist_epoch_pending = 1'b1;
      block_from = start.end_cycle;
      block_to = start.start_cycle + 5120;
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during BIST");
      reg_expect(REG_STATUS, 32'h04, 32'h1C, "STATUS during BIST");
      reg_write(REG_ARENA_LIMIT, 32'h001F_0000);
      reg_expect(REG_ARENA_LIMIT, 32'h001F_0000, 32'hFFFF_FFFF, "ARENA_LIMIT written during BIST");
      reg_write(REG_CTRL, CTRL_BIST_START);
      reg_expect(REG_STATUS, 32'h14, 32'h1C, "STATUS after a second BIST_START");
      reg_write(REG_CTRL, CTRL_ENABLE);
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL.ENABLE written during BIST");
      accepted = total_accepted;
      source_auto = 1'b1;
      busy_seen_cycle = 0;
      for (int i = 0; i < 600; i++) begin
        apb_access(1'b0, REG_STATUS, '0, result);
        if (result.data[STATUS_BIST_BUSY] || result.data[STATUS_CLEARING]) busy_seen_cycle = result.start_cycle;
        else break;
      end
      meta_rule(1'b1);
      if (total_accepted != accepted && last_accept_cycle <= busy_seen_cycle) begin
        fail("field accepted during BIST or the clear after it");
      end
      reg_expect(REG_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL");
      reg_expect(REG_STATUS, 32'h18, 32'h1C, "STATUS after BIST with a refused start");
      reg_read(REG_ALLOC_PTR, value);
      if (value != 32'd1 && total_accepted == accepted) fail($sformatf("ALLOC_PTR %0d after the table clear that ends BIST", value));
      reg_write(REG_STATUS, 32'h10);
      reg_expect(REG_STATUS, 32'h08, 32'h1C, "STATUS.BIST_REFUSED cleared after BIST");
      wait_cycles(200);
      if (total_accepted == accepted) fail("no field accepted after BIST with CTRL.ENABLE set");
      drain("after BIST");
      reg_write(REG_ARENA_LIMIT, ARENA_LIMIT_RESET);
      check_idle("after BIST");

      // accesses while rst_n is low
      @(negedge clk);
      #(0.2);
      rst_n = 1'b0;
      #(100.0);
      expect_error(1'b0, REG_ID, '0, "read of ID during rst_n");
      expect_error(1'b1, REG_ARENA_LIMIT, 32'h0000_1234, "write of ARENA_LIMIT during rst_n");
      expect_error(1'b0, REG_FIELDS, '0, "read of FIELDS during rst_n");
      expect_error(1'b1, REG_CTRL, CTRL_ENABLE, "write of CTRL during rst_n");
      expect_error(1'b0, REG_STATUS, '0, "read of STATUS during rst_n");
      @(negedge pclk);
      #(1.0);
      rst_n = 1'b1;
      access_after_clock_reset("registers");
      wait_clear_done("registers after rst_n");
      expect_reset_values("registers after rst_n", 1'b1);
      start_block("registers after rst_n");
      traffic_new_pct = 50;
      run_fields(200);
      drain("registers end");
      check_idle("registers end");
      scan_test_mode();
    endtask

    // scan test with scan_en at 0
    static task automatic scan_test_mode();
      logic [31:0] limit;
      longint accepted;
      int ids[3];
      apb_result_t results[3];
      limit = 32'h000A_5A5B;
      reg_write(REG_CTRL, 32'd0);
      @(negedge pclk);
      pclk_stopped = 1'b1;
      @(negedge clk);
      test_mode = 1'b1;
      scan_en = 1'b0;
      wait_cycles(20);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in scan test");

      // accesses back to back. In scan test both halves of the bridge run on clk, so the next request reaches the
      // APB half while that half still waits for the last acknowledge to fall.
      apb_queue(1'b1, REG_ARENA_LIMIT, limit, ids[0]);
      apb_queue(1'b0, REG_ARENA_LIMIT, '0, ids[1]);
      apb_queue(1'b0, REG_ID, '0, ids[2]);
      foreach (ids[i]) begin
        apb_wait(ids[i], results[i]);
        if (results[i].error || results[i].abandoned) fail($sformatf("access %0d of three back to back in scan test failed", i));
      end
      note_config(REG_ARENA_LIMIT, limit);
      if (results[1].data !== limit) fail($sformatf("ARENA_LIMIT reads %h right after its write in scan test", results[1].data));
      if (results[2].data !== ID_VALUE) fail($sformatf("ID reads %h after two accesses back to back in scan test", results[2].data));
      reg_expect(REG_ARENA_LIMIT, limit, 32'hFFFF_FFFF, "ARENA_LIMIT written in scan test");
      wait_cycles(20);
      pulse_reset(1'b1, 1'b0, 50.0);
      wait_cycles(20);
      pulse_reset(1'b0, 1'b1, 50.0);
      wait_cycles(20);
      reg_expect(REG_ARENA_LIMIT, limit, 32'hFFFF_FFFF, "ARENA_LIMIT after rst_n and presetn in scan test");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rst_n and presetn in scan test");

      // functional again, shortest resets
      @(negedge clk);
      test_mode = 1'b0;
      pclk_stopped = 1'b0;
      wait_cycles(40);
      pulse_reset(1'b1, 1'b1, 50.0);
      access_after_clock_reset("after scan test");
      wait_clear_done("after scan test");
      expect_reset_values("after scan test", 1'b1);
      start_block("after scan test");
      traffic_new_pct = 50;
      accepted = total_accepted;
      source_auto = 1'b1;
      wait_cycles(1500);
      if (total_accepted == accepted) fail("no field accepted after scan test and both resets");
      drain("after scan test");
      check_idle("after scan test");
    endtask

    // each reset alone, both together, in mid-traffic and mid-write
    static task automatic run_resets();
      watchdog_cycles = 75000;
      traffic_defaults();
      power_on();
      start_block("resets");
      for (int round = 0; round < 14; round++) begin
        int kind;
        int count;
        real length_ns;
        real lag_ns;
        longint accepted;
        apb_result_t result;
        int id;
        kind = round % 7;
        traffic_new_pct = 35;
        source_valid_pct = 80;
        sink_ready_pct = 80;
        axi_aw_ready_pct = 70;
        axi_w_ready_pct = 70;
        axi_b_delay_min = 10;
        axi_b_delay_max = 60;
        source_auto = 1'b1;
        wait_cycles(rand_range(800, 200));
        length_ns = (round < 7) ? 50.0 : 50.0 + real'(rand_range(150, 0));
        lag_ns = 3.0 + real'(rand_range(30, 0));
        accepted = total_accepted;

        // address taken with its data pending, or the other way round
        if (kind == 0) axi_w_ready_pct = 0;
        if (kind == 1) axi_aw_ready_pct = 0;
        if (kind <= 1) begin
          count = 0;
          while (((kind == 0) ? aw_queue.size() : w_queue.size()) == 0 && count < 2000) begin
            @(negedge clk);
            count++;
          end
          if (count >= 2000) fail("no write half-taken before the reset");
          wait_cycles(rand_range(6, 0));
        end

        #(real'(rand_range(900, 0)) / 1000.0);
        case (kind)
          2: begin
            @(negedge pclk);
            apb_queue(1'b0, REG_FIELDS, '0, id);
            @(posedge pclk);
            #(real'(rand_range(40, 1)) + 0.37);
            presetn = 1'b0;
            #(length_ns);
            presetn = 1'b1;
          end
          3: begin
            rst_n = 1'b0;
            presetn = 1'b0;
            #(length_ns);
            rst_n = 1'b1;
            presetn = 1'b1;
          end
          4: begin
            rst_n = 1'b0;
            #(lag_ns);
            presetn = 1'b0;
            #(length_ns);
            rst_n = 1'b1;
            #(lag_ns);
            presetn = 1'b1;
          end
          5: begin
            presetn = 1'b0;
            #(lag_ns);
            rst_n = 1'b0;
            #(length_ns);
            presetn = 1'b1;
            #(lag_ns);
            rst_n = 1'b1;
          end
          default: begin
            rst_n = 1'b0;
            #(length_ns);
            rst_n = 1'b1;
          end
        endcase

        // a field and an access in the first cycle after the last release
        if (kind != 2) begin
          source_queue.push_back(make_field(new_key(-1, -1, 11), 11));
          if (kind == 5) begin
            access_after_clock_reset("resets");
          end else begin
            apb_queue(1'b0, REG_ID, '0, id);
            apb_wait(id, result);
            if (kind == 4) begin
              if (result.error || result.abandoned || result.data !== ID_VALUE) fail("access right after presetn not served");
            end else if (result.abandoned || (!result.error && result.data !== ID_VALUE)) begin
              fail("access right after rst_n gave a wrong answer");
            end
          end
          wait_clear_done("resets");
          reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, "ALLOC_PTR after rst_n");
          reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after rst_n");
          reg_expect(REG_ARENA_LIMIT, ARENA_LIMIT_RESET, 32'hFFFF_FFFF, "ARENA_LIMIT after rst_n");
          check_counters("counters after rst_n");
          axi_aw_ready_pct = 70;
          axi_w_ready_pct = 70;
          reg_write(REG_CTRL, CTRL_ENABLE);
        end else begin
          apb_queue(1'b0, REG_ARENA_LIMIT, '0, id);
          apb_wait(id, result);
          if (result.error || result.abandoned) fail("access in the first pclk cycle after presetn not served");
          else if (result.data !== 32'(cfg_limit)) fail("ARENA_LIMIT changed by presetn");
          reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after presetn");
          if (total_accepted == accepted) fail("traffic stopped during presetn");
        end
        wait_cycles(rand_range(300, 50));
      end
      drain("resets");
      check_idle("resets");
    endtask

    // resets in every cycle of a register write between the clocks
    static task automatic run_crossings();
      apb_result_t result;
      apb_result_t written;
      real duration_ns;
      real offset_ns;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int id;
      int read_id;
      int taken;
      int kept;
      int completions;
      watchdog_cycles = 110000;
      traffic_defaults();
      power_on();
      start_block("crossings");
      traffic_new_pct = 30;
      sink_ready_pct = 80;
      source_auto = 1'b1;

      // both limit values lie far above the pointer, and so does any mix of them
      old_value = 32'h001A_AAAA;
      apb_access(1'b1, REG_ARENA_LIMIT, old_value, written);
      duration_ns = written.end_time - written.start_time;
      cfg_limit = 64'h10_0000;
      $display("crossings: a register write takes %0.1f ns", duration_ns);

      // presetn during the write, with traffic running; some falls meet the completion cycle, with PREADY high
      taken = 0;
      kept = 0;
      completions = 0;
      for (offset_ns = 0.37; offset_ns < duration_ns + 12.0; offset_ns = offset_ns + 3.1) begin
        longint accepted;
        new_value = (old_value == 32'h001A_AAAA) ? 32'h0015_5555 : 32'h001A_AAAA;
        accepted = total_accepted;
        @(negedge pclk);
        apb_queue(1'b1, REG_ARENA_LIMIT, new_value, id);
        @(posedge pclk);
        #(offset_ns);
        if (apb_pready === 1'b1) completions++;
        presetn = 1'b0;
        #(50.0);
        presetn = 1'b1;
        apb_queue(1'b0, REG_ARENA_LIMIT, '0, read_id);
        apb_wait(id, written);
        apb_wait(read_id, result);
        if (result.error || result.abandoned) fail("read in the first pclk cycle after presetn not served");
        else if (result.data === new_value) begin
          taken++;
          old_value = new_value;
        end else if (result.data === old_value) begin
          kept++;
          if (!written.abandoned) fail("a completed write was not applied");
        end else begin
          fail($sformatf("ARENA_LIMIT %h after presetn during its write: neither %h nor %h", result.data, old_value, new_value));
          old_value = result.data;
        end
        reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after presetn");
        if (total_accepted == accepted) fail("traffic stopped during presetn");
      end
      $display("crossings: presetn sweep, %0d writes applied, %0d dropped, %0d in the completion cycle", taken, kept,
               completions);
      if (completions == 0) fail("crossings: no presetn of the write sweep fell while PREADY was high");
      drain("presetn sweep");
      reg_write(REG_ARENA_LIMIT, ARENA_LIMIT_RESET);
      check_idle("presetn sweep");

      // presetn during a read: the next access is served
      source_auto = 1'b1;
      completions = 0;
      for (offset_ns = 0.37; offset_ns < duration_ns + 12.0; offset_ns = offset_ns + 6.3) begin
        @(negedge pclk);
        apb_queue(1'b0, REG_ID, '0, id);
        @(posedge pclk);
        #(offset_ns);
        if (apb_pready === 1'b1) completions++;
        presetn = 1'b0;
        #(50.0);
        presetn = 1'b1;
        apb_queue(1'b0, REG_ARENA_BASE_HI, '0, read_id);
        apb_wait(id, written);
        apb_wait(read_id, result);
        if (!written.abandoned && (written.error || written.data !== ID_VALUE)) fail("read completed before presetn is wrong");
        if (result.error || result.abandoned || result.data !== 32'd0) fail("read after presetn during a read not served");
      end
      if (completions == 0) fail("crossings: no presetn of the read sweep fell while PREADY was high");

      // rst_n during the write: PSLVERR, and the register reset either way. An acknowledge that left the clk side just
    // before the reset can still complete the access, up to its two-flop synchronizer and the PREADY cycle later.
      taken = 0;
      for (offset_ns = 0.37; offset_ns < duration_ns + 12.0; offset_ns = offset_ns + 3.1) begin
        realtime fall;
        @(negedge pclk);
        apb_queue(1'b1, REG_ARENA_LIMIT, 32'h0012_3456, id);
        @(posedge pclk);
        #(offset_ns);
        fall = $realtime;
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        apb_wait(id, written);
        if (written.abandoned) fail("write abandoned by rst_n");
        else if (written.end_time > fall && !written.error && written.end_time - fall > 50.0) begin
          fail($sformatf("write completed without PSLVERR %0.1f ns after rst_n fell during it", written.end_time - fall));
        end
        if (written.error) taken++;
        wait_clear_done("rst_n sweep");
        reg_expect(REG_ARENA_LIMIT, ARENA_LIMIT_RESET, 32'hFFFF_FFFF, "ARENA_LIMIT after rst_n during its write");
        reg_write(REG_CTRL, CTRL_ENABLE);
        source_auto = 1'b1;
        wait_cycles(rand_range(100, 20));
      end
      $display("crossings: rst_n sweep, %0d writes answered with PSLVERR", taken);

      // both resets during the write
      for (offset_ns = 1.37; offset_ns < duration_ns; offset_ns = offset_ns + 11.3) begin
        @(negedge pclk);
        apb_queue(1'b1, REG_ARENA_LIMIT, 32'h0012_3456, id);
        @(posedge pclk);
        #(offset_ns);
        rst_n = 1'b0;
        presetn = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_queue(1'b0, REG_ARENA_LIMIT, '0, read_id);
        apb_wait(id, written);
        apb_wait(read_id, result);
        if (result.abandoned || (!result.error && result.data !== ARENA_LIMIT_RESET)) begin
          fail($sformatf("ARENA_LIMIT %h after both resets during its write", result.data));
        end
        wait_clear_done("both resets");
        reg_expect(REG_ARENA_LIMIT, ARENA_LIMIT_RESET, 32'hFFFF_FFFF, "ARENA_LIMIT after both resets");
        reg_write(REG_CTRL, CTRL_ENABLE);
        source_auto = 1'b1;
        wait_cycles(50);
      end
      drain("crossings");
      check_idle("crossings");
    endtask

    static task automatic finish_run();
      wait_cycles(4);
      if (figure_name != "") $display("FIGURE %s %0d", figure_name, figure_value);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

  // source process, after the class whose generator it calls
  always @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_queue.delete();
    end else begin
      bit take;
      take = source_valid && !gap_now && fld_ready;
      if (take) scoreboard_accept(source_field);
      if (!source_valid || take) begin
        if ((source_queue.size() > 0 || source_auto) && percent() < source_valid_pct) begin
          field_t next_field;

          // fill the queue first: an if-else choosing between pop_front and the generator was evaluated on both arms
          if (source_queue.size() == 0) source_queue.push_back(bench::generate_field());
          next_field = source_queue.pop_front();
          source_field <= next_field;
          source_valid <= 1'b1;
        end else begin
          source_valid <= 1'b0;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < 8; i++) void'(rand32());
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": bench::run_workload();
      "latency": bench::run_latency();
      "mbist": bench::run_mbist();
      "mbist_fault": bench::run_mbist_fault();
      "forwarding": bench::run_forwarding();
      "one_bank": bench::run_one_bank();
      "arena_full": bench::run_arena_full();
      "axi": bench::run_axi();
      "stalls": bench::run_stalls();
      "registers": bench::run_registers();
      "resets": bench::run_resets();
      "crossings": bench::run_crossings();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
