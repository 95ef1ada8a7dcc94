`timescale 1ns/1ps

module figures_tb;
  import ddu_pkg::*;

  localparam realtime RESET_TIME = 50.0;
  localparam int B_DELAY = 32;
  localparam int WARM_CYCLES = 300;
  localparam int WINDOW_CYCLES = 4000;
  localparam int WAIT_LIMIT = 20000;
  localparam int POOL_KEYS = 96;
  localparam int POOL_SETS = 48;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

  `include "tests/common/ddu_top_ports.svh"

  ddu_top u_dut (.*);

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // keys and their place

  function automatic logic [31:0] key_hash(logic [KEY_BITS-1:0] key, logic [LEN_BITS-1:0] len);
    logic [31:0] fold;
    fold = key[31:0] ^ key[63:32] ^ key[95:64] ^ key[127:96];
    fold[LEN_BITS-1:0] = fold[LEN_BITS-1:0] ^ len;
    return fold * HASH_MULTIPLIER;
  endfunction

  typedef struct {
    logic [KEY_BITS-1:0] key;
    logic [LEN_BITS-1:0] len;
  } key_t;

  // a new 16-byte key in the given bank (-1 any) with its set in [set_low, set_high]
  function automatic key_t new_key(int bank, int set_low, int set_high);
    key_t k;
    logic [31:0] hash;
    k.len = LEN_BITS'(KEY_BYTES);
    forever begin
      k.key = {$urandom, $urandom, $urandom, $urandom};
      hash = key_hash(k.key, k.len);
      if ((bank < 0 || int'(hash[31:30]) == bank) && int'(hash[29:22]) >= set_low && int'(hash[29:22]) <= set_high) begin
        return k;
      end
    end
  endfunction

  // hit pool: keys of the low sets, at most four a set, so that no insert evicts one
  key_t pool[BANKS][$];
  int pool_per_set[BANKS][SETS];

  function automatic void fill_pool(int bank);
    key_t k;
    logic [31:0] hash;
    while (pool[bank].size() < POOL_KEYS) begin
      k = new_key(bank, 0, POOL_SETS - 1);
      hash = key_hash(k.key, k.len);
      if (pool_per_set[bank][hash[29:22]] < WAYS) begin
        pool_per_set[bank][hash[29:22]]++;
        pool[bank].push_back(k);
      end
    end
  endfunction

  // the failing write response and what follows it
  bit error_next = 1'b0;
  longint error_cycle = -1;
  longint ready_last_high = -1;
  longint accepted_after_error = 0;
  longint writes_after_error = 0;
  longint patches_after_error = 0;

  // field source

  typedef enum int {
    SOURCE_QUEUE,
    SOURCE_MIX
  } source_mode_t;

  source_mode_t source_mode = SOURCE_QUEUE;
  int mix_bank = -1;
  int mix_new_pct = 25;
  key_t queue[$];
  longint slot_count = 0;
  longint accepted = 0;
  longint accepted_new = 0;
  longint patches = 0;
  longint accept_cycle[longint];
  longint patch_cycle[longint];
  longint last_accept = -1;
  bit have = 1'b0;
  bit have_new = 1'b0;
  logic [FIELD_BITS-1:0] held;

  function automatic void next_mix(output key_t k, output bit is_new);
    int bank;
    bank = mix_bank < 0 ? int'($urandom_range(BANKS - 1)) : mix_bank;
    is_new = int'($urandom_range(99)) < mix_new_pct;
    if (is_new) k = new_key(bank, POOL_SETS, SETS - 1);
    else k = pool[bank][$urandom_range(pool[bank].size() - 1)];
  endfunction

  always @(posedge clk) begin
    key_t k;
    bit is_new;
    if (fld_valid === 1'b1 && fld_ready === 1'b1) begin
      accept_cycle[slot_count] = cycle;
      last_accept = cycle;
      accepted++;
      if (have_new) accepted_new++;
      if (error_cycle >= 0 && cycle > error_cycle) accepted_after_error++;
      slot_count++;
      have = 1'b0;
    end
    if (!have) begin
      if (source_mode == SOURCE_MIX) begin
        next_mix(k, is_new);
        have = 1'b1;
        have_new = is_new;
      end else if (queue.size() > 0) begin
        k = queue.pop_front();
        have = 1'b1;
        have_new = 1'b0;
      end
      if (have) held = {SLOT_BITS'(slot_count), k.len, k.key};
    end
    fld_valid <= have;
    fld_data <= held;
  end

  // patch sink, always ready
  always @(posedge clk) begin
    longint slot;
    if (rst_n && pat_valid === 1'b1) begin
      slot = longint'(pat_data[SLOT_BITS-1:0]);
      if (!accept_cycle.exists(slot)) fail($sformatf("patch for slot %0d, which was never accepted", slot));
      patch_cycle[slot] = cycle;
      patches++;
      if (error_cycle >= 0 && cycle > error_cycle) patches_after_error++;
    end
  end

  // AXI4 slave: every address and beat taken at once, each response B_DELAY cycles after its address, in order
  longint b_due[$];
  logic [AXI_ID_BITS-1:0] b_id[$];
  longint aw_count = 0;
  longint wlast_count = 0;
  longint b_count = 0;

  // the fabric is reset with the block, and writes in flight are abandoned
  always @(posedge clk) begin
    if (!rst_n) begin
      b_due.delete();
      b_id.delete();
      aw_count = b_count;
      m_axi_bvalid <= 1'b0;
    end
    if (rst_n && m_axi_awvalid === 1'b1) begin
      b_due.push_back(cycle + B_DELAY);
      b_id.push_back(m_axi_awid);
      aw_count++;
      if (error_cycle >= 0 && cycle > error_cycle) writes_after_error++;
    end
    if (rst_n && m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1) wlast_count++;
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      if (m_axi_bresp != 2'b00) error_cycle = cycle;
      b_count++;
      m_axi_bvalid <= 1'b0;
    end else if (!m_axi_bvalid && b_due.size() > 0 && b_due[0] <= cycle && wlast_count > b_count) begin
      void'(b_due.pop_front());
      m_axi_bid <= b_id.pop_front();
      m_axi_bresp <= error_next ? 2'b10 : 2'b00;
      error_next = 1'b0;
      m_axi_bvalid <= 1'b1;
    end
    if (error_cycle >= 0 && fld_ready === 1'b1) ready_last_high = cycle;
  end

  // APB master

  // a read of ID that starts while rst_n is low, with rst_n released the given time after the access starts,
  // which is the next falling edge of pclk
  task automatic apb_read_over_release(input realtime release_after, output bit error, output bit ended_after);
    realtime start;
    logic [APB_DATA_BITS-1:0] unused;
    logic pslverr;
    @(posedge pclk);
    start = $realtime + PCLK_HALF;
    fork
      begin
        #(PCLK_HALF + release_after);
        rst_n = 1'b1;
      end
    join_none
    apb_access(1'b0, 12'h000, '0, unused, pslverr);
    error = pslverr === 1'b1;

    // apb_access returns half a pclk cycle after the edge that ended the access
    ended_after = $realtime - PCLK_HALF > start + release_after;
  endtask

  task automatic apb_write(input logic [APB_ADDR_BITS-1:0] address, input logic [APB_DATA_BITS-1:0] wdata);
    logic [APB_DATA_BITS-1:0] unused;
    logic error;
    apb_access(1'b1, address, wdata, unused, error);
    if (error === 1'b1) fail($sformatf("apb_pslverr on the access to %h", address));
  endtask

  // STATUS.CLEARING as a read in the clk domain would see it
  logic clearing;
  assign clearing = u_dut.u_control.u_regs.dp_clearing || u_dut.u_control.u_regs.clear_pending
                 || u_dut.u_control.u_regs.clear_window;

  // first edges of the reset clear and of a requested clear
  longint reset_release = -1;
  longint reset_clear_end = -1;
  longint clear_access = -1;
  longint clear_start = -1;
  longint clear_end = -1;

  always @(posedge clk) begin
    if (reset_release < 0 && u_dut.u_control.u_regs.rst_n === 1'b1) reset_release = cycle;
    if (reset_release >= 0 && reset_clear_end < 0 && clearing === 1'b0) reset_clear_end = cycle;
    if (u_dut.u_control.u_regs.clear_request === 1'b1) clear_access = cycle;
    if (clear_access >= 0 && clear_start < 0 && u_dut.u_control.u_regs.clear_start === 1'b1) clear_start = cycle;
    if (clear_start >= 0 && clear_end < 0 && clearing === 1'b0) clear_end = cycle;
  end

  // pending inserts of bank 0: first edge with an entry pending, and the first with none again
  longint pending_from = -1;
  longint pending_to = -1;
  bit watch_pending = 1'b0;

  always @(posedge clk) begin
    if (watch_pending) begin
      if (pending_from < 0 && u_dut.u_bank0.entry_pending != '0) pending_from = cycle;
      if (pending_from >= 0 && pending_to < 0 && u_dut.u_bank0.entry_pending == '0) pending_to = cycle;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // nothing queued, in flight or outstanding on AXI
  task automatic wait_idle(string what);
    int waited = 0;
    while ((have || queue.size() > 0 || patches != accepted || b_count != aw_count) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail($sformatf("%s: not idle after %0d cycles", what, WAIT_LIMIT));
    wait_cycles(20);
  endtask

  task automatic wait_until(ref longint value, input string what);
    int waited = 0;
    while (value < 0 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (value < 0) fail($sformatf("%s not seen within %0d cycles", what, WAIT_LIMIT));
  endtask

  // one field alone, returning its latency to the edge that takes its patch
  task automatic single(key_t k, output longint latency);
    longint slot;
    slot = slot_count;
    queue.push_back(k);
    wait_idle("single field");
    latency = patch_cycle[slot] - accept_cycle[slot];
  endtask

  // the rate of a mix over a window after a warm-up
  task automatic rate(string name, int bank, int new_pct);
    longint first_count;
    longint first_new;
    longint first_inserts;
    longint inserts;
    mix_bank = bank;
    mix_new_pct = new_pct;
    source_mode = SOURCE_MIX;
    wait_cycles(WARM_CYCLES);
    first_count = accepted;
    first_new = accepted_new;
    first_inserts = u_dut.u_control.u_regs.inserts;
    wait_cycles(WINDOW_CYCLES);
    inserts = longint'(u_dut.u_control.u_regs.inserts) - first_inserts;
    source_mode = SOURCE_QUEUE;
    figure($sformatf("%s_fields_per_kcycle", name), (accepted - first_count) * 1000 / WINDOW_CYCLES);
    figure($sformatf("%s_new_pct", name), (accepted_new - first_new) * 100 / (accepted - first_count));
    $display("%s: %0d fields, %0d new, %0d inserts counted in %0d cycles", name, accepted - first_count,
             accepted_new - first_new, inserts, WINDOW_CYCLES);
    wait_idle(name);
  endtask

  initial begin
    key_t k;
    longint latency;
    longint miss_latency;
    longint hit_latency;
    longint pending_longest;
    longint pat_rise;
    longint slot;
    realtime release_times[$] = '{1.0, 5.0, 10.0, 20.0, 30.0, 40.0};
    bit apb_error;
    bit apb_ended_after;
    int apb_errors;

    #RESET_TIME;
    rst_n = 1'b1;
    presetn = 1'b1;

    // clear after reset
    wait_until(reset_clear_end, "end of the reset clear");
    figure("reset_clear_cycles", reset_clear_end - reset_release);
    wait_cycles(50);

    // clear of an idle block
    apb_write(REG_CTRL, CTRL_CLEAR);
    wait_until(clear_end, "end of the requested clear");
    figure("clear_start_after_access", clear_start - clear_access);
    figure("clear_cycles", clear_end - clear_start);
    wait_cycles(50);
    apb_write(REG_CTRL, CTRL_ENABLE);
    wait_cycles(50);

    // hit latency and pending time, one field at a time, in every bank
    miss_latency = 0;
    hit_latency = 0;
    pending_longest = 0;
    for (int i = 0; i < 16; i++) begin
      k = new_key(i % BANKS, POOL_SETS, SETS - 1);
      pending_from = -1;
      pending_to = -1;
      watch_pending = i % BANKS == 0;
      single(k, latency);
      if (latency > miss_latency) miss_latency = latency;
      if (watch_pending) begin
        if (pending_from < 0 || pending_to < 0) fail("no pending entry seen in bank 0");
        else if (pending_to - accept_cycle[slot_count - 1] > pending_longest) begin
          pending_longest = pending_to - accept_cycle[slot_count - 1];
        end
      end
      watch_pending = 1'b0;
      single(k, latency);
      if (latency > hit_latency) hit_latency = latency;
    end
    figure("miss_latency_cycles", miss_latency);
    figure("hit_latency_cycles", hit_latency);
    figure("insert_pending_cycles", pending_longest);

    // the edge at which pat_valid rises, for a hit: sampled after the edge, so the edge is one before the count
    slot = slot_count;
    queue.push_back(k);
    while (!accept_cycle.exists(slot)) @(posedge clk);
    pat_rise = -1;
    while (pat_rise < 0 && cycle < accept_cycle[slot] + 100) begin
      @(negedge clk);
      if (pat_valid === 1'b1) pat_rise = cycle - 1;
    end
    figure("pat_valid_rise_edge", pat_rise - accept_cycle[slot]);
    wait_idle("pat_valid rise");

    // rates
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_pool(bank);
      for (int i = 0; i < pool[bank].size(); i++) queue.push_back(pool[bank][i]);
    end
    wait_idle("pool");
    rate("spread_quarter_new", -1, 25);
    rate("bank0_hits", 0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      rate($sformatf("bank%0d_quarter_new", bank), bank, 25);
      rate($sformatf("bank%0d_all_new", bank), bank, 100);
    end

    // a failing write response under traffic
    mix_bank = -1;
    mix_new_pct = 25;
    source_mode = SOURCE_MIX;
    wait_cycles(WARM_CYCLES);
    error_next = 1'b1;
    wait_until(error_cycle, "failing write response");
    wait_cycles(500);
    if (ready_last_high < 0) fail("fld_ready was not seen after the failing response");
    else if (ready_last_high > error_cycle + 50) fail("fld_ready was 1 long after the failing response");
    figure("ready_low_after_error", ready_last_high + 1 - error_cycle);
    source_mode = SOURCE_QUEUE;
    $display("error: %0d fields accepted after the edge of the failing response, %0d writes and %0d patches after it",
             accepted_after_error, writes_after_error, patches_after_error);

    // APB reads that start while rst_n is low and end after it rises
    apb_errors = 0;
    foreach (release_times[i]) begin
      rst_n = 1'b0;
      #(RESET_TIME);
      apb_read_over_release(release_times[i], apb_error, apb_ended_after);
      if (!apb_ended_after) fail($sformatf("the read over a release after %0.1f ns ended before the release", release_times[i]));
      if (apb_error) apb_errors++;
      #(RESET_TIME);
    end
    figure("reset_reads", release_times.size());
    figure("reset_reads_with_pslverr", apb_errors);

    if (errors == 0) $display("FIGURES DONE");
    else $display("FIGURES FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("FIGURES FAIL");
    $fatal(1, "bench did not end");
  end

endmodule
