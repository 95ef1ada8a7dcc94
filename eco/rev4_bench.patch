--- a/tb/ddu_tb.sv
+++ b/tb/ddu_tb.sv
@@ -7,10 +7,12 @@
   // run selection
   string test_name = "workload";
   int    seed = 1;
-  int    revision = 3;
+  int    revision = 4;
   logic [31:0] id_value = ID_VALUE;
   bit    trace = 1'b0;
   bit    verbose = 1'b0;
+  bit    axi_reset_any_revision = 1'b0;
+  bit    window_keep_gap = 1'b0;
   real   period_ns = 0.941;
   real   clk_high_ns = 0.470;
   real   clk_low_ns = 0.471;
@@ -819,6 +821,23 @@
     end
   end
 
+  // AWVALID and WVALID in the AXI reset test, judged in the middle of every cycle after edge n until a field is
+  // accepted after the reset, since no write can be offered before that
+  bit     axi_reset_watch = 1'b0;
+  longint axi_reset_edge = 0;
+  longint axi_reset_accepted = 0;
+
+  always @(negedge clk) begin
+    if (axi_reset_watch && total_accepted != axi_reset_accepted) axi_reset_watch = 1'b0;
+    if (axi_reset_watch && clk_rises > axi_reset_edge) begin
+      string when;
+      when = "rst_n low";
+      if (rst_n) when = "rst_n high again";
+      when = $sformatf("after edge n+%0d, %s", clk_rises - axi_reset_edge, when);
+      if (m_axi_awvalid !== 1'b0) fail($sformatf("AXI reset: m_axi_awvalid is %b %s", m_axi_awvalid, when));
+      if (m_axi_wvalid !== 1'b0) fail($sformatf("AXI reset: m_axi_wvalid is %b %s", m_axi_wvalid, when));
+    end
+  end
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -2917,6 +2936,61 @@
       send_burst(burst);
       drain("bad lengths");
       check_idle("bad lengths");
+      in_flight_window();
+    endtask
+
+    // Fields of bad lengths alone take no bank, so the count of fields in flight (accepted and not yet sent as
+    // patches) is the only thing that closes the input (Interface, Field stream). With the sink stopped exactly 256
+    // are taken and fld_ready stays 0. A slow sink then lets one field in for each patch that it takes and never
+    // more, so that a second stop finds exactly 256 in flight again. The source offers a field in every cycle: with
+    // +window_keep_gap it keeps the run's gap instead, and with +gap=2 the input stops at 255 (Interface, Field stream).
+    static task automatic in_flight_window();
+      string what;
+      longint accepted;
+      longint patches;
+      int ready_cycles;
+      int run_gap;
+      what = "in-flight window";
+      watchdog_cycles = watchdog_cycles + 10000;
+      run_gap = gap_period;
+      if (!window_keep_gap) gap_period = 0;
+      traffic_defaults();
+      traffic_bad_pct = 100;
+      sink_stall_until = cycle + 64'd1000000;
+      accepted = total_accepted;
+      source_auto = 1'b1;
+      wait_cycles(1000);
+      ready_cycles = 0;
+      for (int i = 0; i < 200; i++) begin
+        @(negedge clk);
+        if (fld_ready !== 1'b0) ready_cycles++;
+      end
+      if (total_accepted - accepted != IN_FLIGHT_LIMIT) begin
+        fail($sformatf("%s: %0d fields taken while the sink was stopped, not %0d", what, total_accepted - accepted,
+                       IN_FLIGHT_LIMIT));
+      end
+      if (ready_cycles != 0) fail($sformatf("%s: fld_ready is 1 in %0d of 200 cycles with the sink stopped", what, ready_cycles));
+      $display("%s: %0d fields taken while the sink was stopped", what, total_accepted - accepted);
+
+      // a slow sink, then a second stop
+      accepted = total_accepted;
+      patches = total_patches;
+      sink_ready_pct = 5;
+      sink_stall_until = cycle;
+      wait_cycles(2000);
+      sink_stall_until = cycle + 64'd1000000;
+      wait_cycles(200);
+      if (expected.size() != IN_FLIGHT_LIMIT) begin
+        fail($sformatf("%s: %0d fields in flight after the second stop, not %0d", what, expected.size(), IN_FLIGHT_LIMIT));
+      end
+      $display("%s: the slow sink took %0d patches and the input %0d fields, %0d in flight after the second stop", what,
+               total_patches - patches, total_accepted - accepted, expected.size());
+      source_auto = 1'b0;
+      sink_ready_pct = 100;
+      sink_stall_until = cycle;
+      drain(what);
+      check_idle(what);
+      gap_period = run_gap;
     endtask
 
     // reset values of the register map
@@ -3712,6 +3786,71 @@
       end
       drain("resets");
       check_idle("resets");
+      if (revision >= 4 || axi_reset_any_revision) axi_reset_valids();
+    endtask
+
+    // rst_n falls 0.3 ns after edge n, while the fabric holds a write offered with AWREADY and WREADY at 0. AMBA AXI4
+    // (IHI 0022, A3.1.2) has the master drive AWVALID and WVALID low during reset, so both must be 0 at once, and not
+    // only from the third edge, where the synchronized reset clears the engine.
+    static task automatic axi_reset_valids();
+      string what;
+      int len;
+      int count;
+      longint writes_before;
+      longint low_edges;
+      realtime fall_time;
+      what = "AXI reset";
+      watchdog_cycles = watchdog_cycles + 20000;
+      traffic_defaults();
+      start_block(what);
+      axi_aw_ready_pct = 0;
+      axi_w_ready_pct = 0;
+      wait_cycles(2);
+      len = random_length(1, 8);
+      send(make_field(new_key(-1, -1, len), len));
+      count = 0;
+      while ((m_axi_awvalid !== 1'b1 || m_axi_wvalid !== 1'b1) && count < 500) begin
+        @(negedge clk);
+        count++;
+      end
+
+      // the fall, and the valids just after it
+      @(posedge clk);
+      #(0.3);
+      if (m_axi_awvalid !== 1'b1 || m_axi_wvalid !== 1'b1) begin
+        fail($sformatf("%s: no write offered at edge n with AWREADY and WREADY held at 0", what));
+      end
+      axi_reset_edge = clk_rises;
+      axi_reset_accepted = total_accepted;
+      axi_reset_watch = 1'b1;
+      rst_n = 1'b0;
+      fall_time = $realtime;
+      #(0.1);
+      if (m_axi_awvalid !== 1'b0) fail($sformatf("%s: m_axi_awvalid is %b right after rst_n fell", what, m_axi_awvalid));
+      if (m_axi_wvalid !== 1'b0) fail($sformatf("%s: m_axi_wvalid is %b right after rst_n fell", what, m_axi_wvalid));
+      #(49.9);
+      rst_n = 1'b1;
+      low_edges = clk_rises - axi_reset_edge;
+
+      // a new key after the clear, whose write is the first that the block may offer
+      axi_aw_ready_pct = 100;
+      axi_w_ready_pct = 100;
+      wait_clear_done(what);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      writes_before = axi_write_count;
+      len = random_length(1, 8);
+      send(make_field(new_key(-1, -1, len), len));
+      count = 0;
+      while (axi_write_count == writes_before && count < 500) begin
+        @(negedge clk);
+        count++;
+      end
+      if (count >= 500) fail($sformatf("%s: no write for the new key after the reset", what));
+      $display("%s: rst_n fell at %0.3f ns, %0d edges after edge n with rst_n low, the next write %0d edges after edge n",
+               what, fall_time, low_edges, clk_rises - axi_reset_edge);
+      axi_reset_watch = 1'b0;
+      drain(what);
+      check_idle(what);
     endtask
 
     // resets in every cycle of a register write between the clocks
@@ -4007,8 +4146,11 @@
     void'($value$plusargs("revision=%d", revision));
     if (revision == 1) id_value = ID_VALUE_REVISION_1;
     if (revision == 2) id_value = ID_VALUE_REVISION_2;
+    if (revision == 3) id_value = ID_VALUE_REVISION_3;
     trace = $test$plusargs("trace");
     verbose = $test$plusargs("verbose");
+    axi_reset_any_revision = $test$plusargs("axi_reset");
+    window_keep_gap = $test$plusargs("window_keep_gap");
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     for (int i = 0; i < 8; i++) void'(rand32());
     $display("run %s seed %0d revision %0d clk period %0.3f ns", test_name, seed, revision, period_ns);
--- a/tb/ddu_tb_pkg.sv
+++ b/tb/ddu_tb_pkg.sv
@@ -30,7 +30,8 @@
   localparam logic [11:0] REG_PARITY_ERRORS = 12'h038;
   localparam logic [11:0] REG_BIST_CYCLES   = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5503;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5504;
+  localparam logic [31:0] ID_VALUE_REVISION_3 = 32'h4444_5503;
   localparam logic [31:0] ID_VALUE_REVISION_2 = 32'h4444_5502;
   localparam logic [31:0] ID_VALUE_REVISION_1 = 32'h4444_5501;
 
