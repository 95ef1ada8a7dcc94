--- a/tb/ddu_tb_pkg.sv
+++ b/tb/ddu_tb_pkg.sv
@@ -30,7 +30,8 @@
   localparam logic [11:0] REG_PARITY_ERRORS = 12'h038;
   localparam logic [11:0] REG_BIST_CYCLES   = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5502;
+  localparam logic [31:0] ID_VALUE_REVISION_1 = 32'h4444_5501;
 
   // bits 31:27 of each way's field in a meta word, unused and written 0
   localparam logic [127:0] META_UNUSED = {4{32'hF800_0000}};
@@ -115,6 +116,11 @@
     return pointer;
   endfunction
 
+  // pointer that a taken write of ALLOC_PTR loads
+  function automatic longint loaded_pointer(logic [31:0] value);
+    return (value[20:0] == 21'd0) ? 1 : longint'(value[20:0]);
+  endfunction
+
   function automatic bit allocation_fits(longint pointer, int size, longint limit);
     return aligned_handle(pointer, size) + size <= limit;
   endfunction
--- a/tb/ddu_tb.sv
+++ b/tb/ddu_tb.sv
@@ -7,6 +7,8 @@
   // run selection
   string test_name = "workload";
   int    seed = 1;
+  int    revision = 2;
+  logic [31:0] id_value = ID_VALUE;
   bit    trace = 1'b0;
   bit    verbose = 1'b0;
   real   period_ns = 0.941;
@@ -389,6 +391,22 @@
     total_writes = 0;
   endfunction
 
+  // A write of ALLOC_PTR that the idle block takes. The refusals so far are judged against the old pointer and then
+  // forgotten, since a lower pointer gives room back.
+  function automatic void load_pointer(logic [31:0] value);
+    key_id_t refused[$];
+    close_epoch();
+    if (epoch_pending) begin
+      start_epoch();
+      epoch_pending = 1'b0;
+    end
+    foreach (handle_of[id]) if (handle_of[id] == 0) refused.push_back(id);
+    foreach (refused[i]) handle_of.delete(refused[i]);
+    arena_pointer = loaded_pointer(value);
+    pointer_resync = 1'b0;
+    if (trace) $display("POINTER %0d value=%0d", cycle, arena_pointer);
+  endfunction
+
   function automatic void scoreboard_accept(field_t f);
     pending_t p;
     if (epoch_pending) begin
@@ -1160,6 +1178,33 @@
       reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, {what, ": CTRL after CTRL.CLEAR"});
     endtask
 
+    // ALLOC_PTR written while the block is idle, which revision 2 takes
+    static task automatic load_idle(input logic [31:0] value, input string what);
+      reg_write(REG_ALLOC_PTR, value);
+      load_pointer(value);
+      reg_expect(REG_ALLOC_PTR, 32'(loaded_pointer(value)), 32'hFFFF_FFFF,
+                 $sformatf("%s: ALLOC_PTR after a write of %h while idle", what, value));
+    endtask
+
+    // ALLOC_PTR written while the block is not idle: ignored
+    static task automatic load_refused(input logic [31:0] value, input string what);
+      logic [31:0] previous;
+      reg_read(REG_ALLOC_PTR, previous);
+      reg_write(REG_ALLOC_PTR, value);
+      reg_expect(REG_ALLOC_PTR, previous, 32'hFFFF_FFFF, $sformatf("%s: ALLOC_PTR after a write of %h", what, value));
+    endtask
+
+    // ALLOC_PTR written while idle, then fields that wait at the input until CTRL.ENABLE is set
+    static task automatic load_and_send(input logic [31:0] value, input field_t fields[$], input string what);
+      reg_write(REG_CTRL, 32'd0);
+      drain(what);
+      check_idle(what);
+      load_idle(value, what);
+      send_burst(fields);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      drain(what);
+    endtask
+
     // traffic settings
     static task automatic traffic_defaults();
       source_valid_pct = 100;
@@ -2343,7 +2388,7 @@
     static task automatic run_arena_full();
       field_t burst[$];
       field_t key;
-      watchdog_cycles = 40000;
+      watchdog_cycles = 120000;
       traffic_defaults();
       power_on();
       wait_clear_done("arena_full");
@@ -2451,6 +2496,227 @@
           check_idle("raised limit");
         end
       end
+
+      // loaded pointers
+      if (revision >= 2) begin
+        pointer_parity();
+        pointer_above_limit();
+        pointer_top();
+        high_handles(32'h0018_0000, 24, 1'b0);
+        high_handles(32'h001F_FF00, 12, 1'b1);
+      end
+    endtask
+
+    static task automatic expect_handle(input field_t f, input longint handle, input string what);
+      logic [31:0] got;
+      got = current_handle(f.key, int'(f.len));
+      if (longint'(got) != handle) fail($sformatf("%s: key of %0d bytes got handle %h, expected %h", what, f.len, got, handle));
+    endtask
+
+    // odd and even loaded pointers, each with its first key waiting for CTRL.ENABLE
+    static task automatic pointer_parity();
+      field_t burst[$];
+      field_t wide;
+      field_t narrow;
+      int nulls;
+      clear_tables("loaded pointers");
+      set_limit(ARENA_LIMIT_RESET);
+
+      // odd: a two-granule key skips a granule
+      wide = make_field(new_key(-1, -1, 12), 12);
+      narrow = make_field(new_key(-1, -1, 6), 6);
+      load_and_send(32'h0000_0101, '{wide}, "odd pointer");
+      expect_handle(wide, 64'h102, "two granules at odd pointer 101");
+      reg_expect(REG_ALLOC_PTR, 32'h0000_0104, 32'hFFFF_FFFF, "ALLOC_PTR after two granules at odd pointer 101");
+      send(narrow);
+      drain("odd pointer");
+      expect_handle(narrow, 64'h104, "one granule after the skip");
+
+      // even: no skip
+      wide = make_field(new_key(-1, -1, 16), 16);
+      narrow = make_field(new_key(-1, -1, 3), 3);
+      load_and_send(32'h0000_0400, '{wide}, "even pointer");
+      expect_handle(wide, 64'h400, "two granules at even pointer 400");
+      reg_expect(REG_ALLOC_PTR, 32'h0000_0402, 32'hFFFF_FFFF, "ALLOC_PTR after two granules at even pointer 400");
+      send(narrow);
+      drain("even pointer");
+      expect_handle(narrow, 64'h402, "one granule at even pointer 402");
+
+      // odd, one granule first
+      narrow = make_field(new_key(-1, -1, 8), 8);
+      wide = make_field(new_key(-1, -1, 9), 9);
+      load_and_send(32'h0000_0501, '{narrow}, "odd pointer, one granule");
+      expect_handle(narrow, 64'h501, "one granule at odd pointer 501");
+      send(wide);
+      drain("odd pointer, one granule");
+      expect_handle(wide, 64'h502, "two granules at even pointer 502");
+
+      // room for eight granules, taken by the first fields after CTRL.ENABLE
+      reg_write(REG_CTRL, 32'd0);
+      drain("eight granules");
+      set_limit(64'h608);
+      burst.delete();
+      for (int i = 0; i < 12; i++) burst.push_back(make_field(new_key(-1, -1, 7), 7));
+      load_and_send(32'h0000_0600, burst, "eight granules");
+      nulls = 0;
+      foreach (burst[i]) if (current_handle(burst[i].key, 7) == 0) nulls++;
+      if (nulls != 4) fail($sformatf("%0d of 12 one-granule keys refused with eight granules of room", nulls));
+      check_idle("eight granules");
+    endtask
+
+    // a pointer at and above ARENA_LIMIT, then room again from a lower pointer and from a higher limit
+    static task automatic pointer_above_limit();
+      field_t stored[$];
+      field_t fresh[$];
+      field_t burst[$];
+      string labels[$];
+      logic [31:0] nulls_before;
+      logic [31:0] nulls_after;
+      clear_tables("pointer at the limit");
+      set_limit(64'h800);
+      for (int i = 0; i < 8; i++) begin
+        int len;
+        len = rand_range(16, 1);
+        stored.push_back(make_field(new_key(-1, -1, len), len));
+        labels.push_back($sformatf("pointer at the limit: stored key %0d", i));
+      end
+      load_and_send(32'h0000_0700, stored, "pointer at the limit");
+      for (int i = 0; i < 8; i++) begin
+        int len;
+        len = rand_range(16, 1);
+        fresh.push_back(make_field(new_key(-1, -1, len), len));
+      end
+
+      // no key fits, stored keys are still found
+      for (int round = 0; round < 2; round++) begin
+        logic [31:0] pointer;
+        string what;
+        pointer = (round == 0) ? 32'h0000_0800 : 32'h0000_0900;
+        what = $sformatf("pointer %h, limit 800", pointer);
+        reg_write(REG_CTRL, 32'd0);
+        drain(what);
+        reg_read(REG_NULLS, nulls_before);
+        burst.delete();
+        foreach (fresh[i]) begin
+          burst.push_back(make_field(fresh[i].key, int'(fresh[i].len)));
+          burst.push_back(make_field(stored[i].key, int'(stored[i].len)));
+          stored.push_back(burst[burst.size() - 1]);
+          labels.push_back($sformatf("%s: stored key %0d again", what, i));
+        end
+        load_and_send(pointer, burst, what);
+        reg_read(REG_NULLS, nulls_after);
+        foreach (fresh[i]) expect_handle(fresh[i], 0, what);
+        if (nulls_after - nulls_before != 32'd8) begin
+          fail($sformatf("%s: NULLS rose by %0d for eight new keys", what, nulls_after - nulls_before));
+        end
+        expect_own_handles(stored, labels, what);
+        check_idle(what);
+      end
+
+      // a clear gives room, here from a pointer loaded below the limit after it
+      clear_tables("pointer lowered after a clear");
+      load_and_send(32'h0000_07E0, fresh, "pointer lowered after a clear");
+      foreach (fresh[i]) begin
+        logic [31:0] handle;
+        handle = current_handle(fresh[i].key, int'(fresh[i].len));
+        if (handle < 32'h7E0) fail($sformatf("pointer lowered to 7e0 after a clear: key %0d got handle %h", i, handle));
+      end
+      check_idle("pointer lowered after a clear");
+
+      // so does a higher limit
+      fresh.delete();
+      for (int i = 0; i < 8; i++) fresh.push_back(make_field(new_key(-1, -1, 10), 10));
+      load_and_send(32'h0000_0800, fresh, "pointer at the limit again");
+      foreach (fresh[i]) expect_handle(fresh[i], 0, "pointer at the limit again");
+      reg_write(REG_CTRL, 32'd0);
+      drain("limit raised");
+      set_limit(64'h840);
+      burst.delete();
+      foreach (fresh[i]) burst.push_back(make_field(fresh[i].key, 10));
+      send_burst(burst);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      drain("limit raised");
+      foreach (fresh[i]) begin
+        logic [31:0] handle;
+        handle = current_handle(fresh[i].key, 10);
+        if (handle < 32'h800) fail($sformatf("limit raised to 840: key %0d got handle %h", i, handle));
+      end
+      check_idle("limit raised");
+    endtask
+
+    // the last granules of the 21-bit range
+    static task automatic pointer_top();
+      field_t wide;
+      field_t narrow[3];
+      clear_tables("top of the range");
+      set_limit(ARENA_LIMIT_RESET);
+      wide = make_field(new_key(-1, -1, 14), 14);
+      foreach (narrow[i]) narrow[i] = make_field(new_key(-1, -1, 5 + i), 5 + i);
+      load_and_send(32'h001F_FFFE, '{wide}, "pointer 1ffffe");
+      expect_handle(wide, 0, "two granules at pointer 1ffffe");
+      send(narrow[0]);
+      drain("pointer 1ffffe");
+      expect_handle(narrow[0], 64'h1F_FFFE, "one granule at pointer 1ffffe");
+      send(narrow[1]);
+      send(narrow[0]);
+      drain("pointer 1fffff");
+      expect_handle(narrow[1], 0, "one granule at pointer 1fffff");
+      expect_handle(narrow[0], 64'h1F_FFFE, "the key of handle 1ffffe again");
+      check_idle("pointer 1fffff");
+      load_and_send(32'h001F_FFFF, '{narrow[2]}, "pointer 1fffff loaded");
+      expect_handle(narrow[2], 0, "one granule at a loaded pointer 1fffff");
+      check_idle("pointer 1fffff loaded");
+    endtask
+
+    // Handles from a loaded pointer, with a slow fabric so that every entry of each bank's in-flight table holds
+    // an insert. Keys come bank by bank or mixed, some repeated while their inserts are pending.
+    static task automatic high_handles(input logic [31:0] start, input int per_bank, input bit mixed);
+      field_t keys[$];
+      field_t burst[$];
+      field_t checked[$];
+      string labels[$];
+      int low;
+      string what;
+      what = $sformatf("handles from %h", start);
+      clear_tables(what);
+      set_limit(ARENA_LIMIT_RESET);
+      for (int i = 0; i < 4 * per_bank; i++) begin
+        int bank;
+        int len;
+        bank = mixed ? rand_range(3, 0) : i / per_bank;
+        len = rand_range(16, 4);
+        keys.push_back(make_field(new_key(bank, -1, len), len));
+        burst.push_back(keys[i]);
+        checked.push_back(keys[i]);
+        labels.push_back($sformatf("%s: key %0d of bank %0d", what, i, bank));
+        if (i % 3 == 2) begin
+          int index;
+          index = rand_range(i, i - 2);
+          burst.push_back(make_field(keys[index].key, int'(keys[index].len)));
+          checked.push_back(burst[burst.size() - 1]);
+          labels.push_back($sformatf("%s: key %0d again while pending", what, index));
+        end
+      end
+      axi_aw_ready_pct = 25;
+      axi_w_ready_pct = 25;
+      load_and_send(start, burst, what);
+      axi_aw_ready_pct = 100;
+      axi_w_ready_pct = 100;
+
+      // every key looked up once its write is done
+      burst.delete();
+      foreach (keys[i]) begin
+        burst.push_back(make_field(keys[i].key, int'(keys[i].len)));
+        checked.push_back(burst[i]);
+        labels.push_back($sformatf("%s: key %0d looked up", what, i));
+      end
+      send_burst(burst);
+      drain(what);
+      expect_own_handles(checked, labels, what);
+      low = 0;
+      foreach (keys[i]) if (current_handle(keys[i].key, int'(keys[i].len)) < start) low++;
+      if (low > 0) fail($sformatf("%s: %0d keys got a handle below the loaded pointer", what, low));
+      check_idle(what);
     endtask
 
     // a fatal write response and the recovery by rst_n
@@ -2613,7 +2879,7 @@
 
     // reset values of the register map
     static task automatic expect_reset_values(input string what, input bit after_power_on);
-      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
+      reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, {what, ": ID"});
       reg_expect(REG_CTRL, 32'd0, 32'hFFFF_FFFF, {what, ": CTRL"});
       reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ": STATUS"});
       reg_expect(REG_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, {what, ": BIST_FAIL"});
@@ -2636,7 +2902,7 @@
       apb_queue(1'b0, REG_ID, '0, id);
       apb_wait(id, result);
       if (result.abandoned) fail($sformatf("%s: access after rst_n abandoned", what));
-      else if (!result.error && result.data !== ID_VALUE) fail($sformatf("%s: ID reads %h right after rst_n", what, result.data));
+      else if (!result.error && result.data !== id_value) fail($sformatf("%s: ID reads %h right after rst_n", what, result.data));
       else if (result.error && result.data !== 32'd0) fail($sformatf("%s: read with PSLVERR returned %h", what, result.data));
     endtask
 
@@ -2669,7 +2935,7 @@
       expect_reset_values("registers after power-on", 1'b1);
 
       // byte address bits 1:0 are ignored
-      for (int i = 1; i < 4; i++) reg_expect(REG_ID + 12'(i), ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");
+      for (int i = 1; i < 4; i++) reg_expect(REG_ID + 12'(i), id_value, 32'hFFFF_FFFF, "ID at an unaligned address");
       reg_expect(REG_ARENA_LIMIT + 12'd3, ARENA_LIMIT_RESET, 32'hFFFF_FFFF, "ARENA_LIMIT at an unaligned address");
 
       // unused addresses
@@ -2697,12 +2963,21 @@
       // read-only registers ignore writes without an error
       read_only = '{REG_ID, REG_BIST_FAIL, REG_ALLOC_PTR, REG_ERROR_HANDLE, REG_FIELDS, REG_HITS, REG_INSERTS,
                     REG_PARITY_ERRORS, REG_BIST_CYCLES};
-      foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
+      foreach (read_only[i]) if (revision == 1 || read_only[i] != REG_ALLOC_PTR) reg_write(read_only[i], 32'hFFFF_FFFF);
       reg_write(REG_NULLS, 32'h1234_5678);
       reg_write(REG_BAD_LENGTH, 32'h8765_4321);
       reg_write(REG_STATUS, 32'hFFFF_FFAF);
       expect_reset_values("registers after read-only writes", 1'b1);
 
+      // ALLOC_PTR takes bits 20:0 of a write while idle, and 0 loads 1
+      if (revision >= 2) begin
+        logic [31:0] values[$];
+        values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0155, 32'hFFE0_0156, 32'h8020_0000, 32'h0010_0000,
+                   32'h0008_0000, 32'h001F_FFFE, 32'h0000_0001, 32'h0000_0000};
+        foreach (values[i]) load_idle(values[i], "registers");
+        expect_reset_values("registers after ALLOC_PTR writes", 1'b1);
+      end
+
       // BIST_START with ENABLE set is refused
       reg_write(REG_CTRL, CTRL_ENABLE | CTRL_BIST_START);
       reg_expect(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after ENABLE and BIST_START");
@@ -2718,8 +2993,28 @@
       check_idle("registers traffic");
 
       // CTRL.CLEAR keeps the counters
+      if (revision >= 2) begin
+        reg_write(REG_CTRL, 32'd0);
+        drain("registers clear");
+        check_idle("registers clear");
+        load_idle(32'h0000_0ABC, "registers clear");
+      end
       clear_tables("registers clear");
       check_counters("counters after CTRL.CLEAR");
+
+      // a write of 0 after a load: the next new key gets handle 1
+      if (revision >= 2) begin
+        field_t first;
+        load_idle(32'h0000_0321, "registers clear");
+        load_idle(32'h0000_0000, "registers clear");
+        first = make_field(new_key(-1, -1, 5), 5);
+        send(first);
+        reg_write(REG_CTRL, CTRL_ENABLE);
+        drain("first key after a write of 0");
+        if (patch_handle(first) != 1) begin
+          fail($sformatf("first new key after ALLOC_PTR was written with 0 got handle %0d", patch_handle(first)));
+        end
+      end
       reg_write(REG_CTRL, CTRL_ENABLE);
       traffic_new_pct = 0;
       run_fields(300);
@@ -2742,10 +3037,12 @@
       sink_ready_pct = 100;
       drain("clear while busy");
       check_idle("clear while busy");
+      if (revision >= 2) pointer_writes_busy();
 
       // accesses during BIST
       reg_write(REG_CTRL, 32'd0);
       check_idle("before BIST");
+      if (revision >= 2) load_idle(32'h0001_2345, "before BIST");
       meta_rule(1'b0);
       apb_access(1'b1, REG_CTRL, CTRL_BIST_START, start);
       if (start.error || start.abandoned) fail("BIST start write failed");
@@ -2753,8 +3050,13 @@
       bist_epoch_pending = 1'b1;
       block_from = start.end_cycle;
       block_to = start.start_cycle + 5120;
-      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during BIST");
+      reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID during BIST");
       reg_expect(REG_STATUS, 32'h04, 32'h1C, "STATUS during BIST");
+      if (revision >= 2) begin
+        reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, "ALLOC_PTR after BIST_START");
+        reg_write(REG_ALLOC_PTR, 32'h0006_0000);
+        reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, "ALLOC_PTR written during BIST");
+      end
       reg_write(REG_ARENA_LIMIT, 32'h001F_0000);
       reg_expect(REG_ARENA_LIMIT, 32'h001F_0000, 32'hFFFF_FFFF, "ARENA_LIMIT written during BIST");
       reg_write(REG_CTRL, CTRL_BIST_START);
@@ -2809,6 +3111,62 @@
       scan_test_mode();
     endtask
 
+    // A clear that waited for idle starts in a cycle that no access foresees, and for its first three cycles STATUS can
+    // read IDLE 1 and CLEARING 0. The driver therefore waits for two successive reads without CLEARING.
+    static task automatic wait_waited_clear(input string what);
+      logic [31:0] status;
+      int quiet;
+      quiet = 0;
+      for (int i = 0; i < 400 && quiet < 2; i++) begin
+        reg_read(REG_STATUS, status);
+        quiet = (status[STATUS_CLEARING] || status[STATUS_BIST_BUSY]) ? 0 : quiet + 1;
+      end
+      if (quiet < 2) fail($sformatf("%s: the table clear does not end", what));
+    endtask
+
+    // ALLOC_PTR writes that the block must ignore, and a clear after a taken one
+    static task automatic pointer_writes_busy();
+      field_t burst[$];
+      logic [31:0] status;
+
+      // CTRL.ENABLE set, nothing in flight
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      check_idle("ALLOC_PTR with CTRL.ENABLE set");
+      load_refused(32'h0004_0000, "CTRL.ENABLE set");
+      traffic_new_pct = 60;
+      run_fields(100);
+      drain("traffic after a write of ALLOC_PTR with CTRL.ENABLE set");
+      check_idle("traffic after a write of ALLOC_PTR with CTRL.ENABLE set");
+
+      // fields in flight behind a stopped sink, CTRL.ENABLE clear
+      sink_stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
+      for (int i = 0; i < 24; i++) burst.push_back(make_field(new_key(-1, -1, 10), 10));
+      send_burst(burst);
+      wait_sent();
+      reg_write(REG_CTRL, 32'd0);
+      reg_expect(REG_STATUS, 32'h0, 32'h7, "STATUS with fields in flight");
+      load_refused(32'h0004_0000, "fields in flight");
+
+      // a clear waits behind them
+      reg_write(REG_CTRL, CTRL_CLEAR);
+      reg_expect(REG_STATUS, 32'h2, 32'h7, "STATUS with a clear waiting");
+      load_refused(32'h0004_0000, "a clear waiting");
+      sink_stall_until = cycle;
+      drain("clear waiting");
+      wait_waited_clear("clear waiting");
+      check_idle("clear waiting");
+
+      // a clear after a taken write, and a write while the clear runs
+      load_idle(32'h0000_0777, "clear running");
+      reg_write(REG_CTRL, CTRL_CLEAR);
+      reg_write(REG_ALLOC_PTR, 32'h0004_0000);
+      reg_read(REG_STATUS, status);
+      if (!status[STATUS_CLEARING]) fail("the clear ended before the read that follows a write of ALLOC_PTR during it");
+      wait_clear_done("clear running");
+      reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, "ALLOC_PTR after a clear that followed its write");
+      check_idle("clear running");
+    endtask
+
     // scan test with scan_en at 0
     static task automatic scan_test_mode();
       logic [31:0] limit;
@@ -2823,7 +3181,7 @@
       test_mode = 1'b1;
       scan_en = 1'b0;
       wait_cycles(20);
-      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in scan test");
+      reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID in scan test");
 
       // accesses back to back. In scan test both halves of the bridge run on clk, so the next request reaches the
       // APB half while that half still waits for the last acknowledge to fall.
@@ -2836,7 +3194,7 @@
       end
       note_config(REG_ARENA_LIMIT, limit);
       if (results[1].data !== limit) fail($sformatf("ARENA_LIMIT reads %h right after its write in scan test", results[1].data));
-      if (results[2].data !== ID_VALUE) fail($sformatf("ID reads %h after two accesses back to back in scan test", results[2].data));
+      if (results[2].data !== id_value) fail($sformatf("ID reads %h after two accesses back to back in scan test", results[2].data));
       reg_expect(REG_ARENA_LIMIT, limit, 32'hFFFF_FFFF, "ARENA_LIMIT written in scan test");
       wait_cycles(20);
       pulse_reset(1'b1, 1'b0, 50.0);
@@ -2844,7 +3202,7 @@
       pulse_reset(1'b0, 1'b1, 50.0);
       wait_cycles(20);
       reg_expect(REG_ARENA_LIMIT, limit, 32'hFFFF_FFFF, "ARENA_LIMIT after rst_n and presetn in scan test");
-      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rst_n and presetn in scan test");
+      reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID after rst_n and presetn in scan test");
 
       // functional again, shortest resets
       @(negedge clk);
@@ -2958,8 +3316,8 @@
             apb_queue(1'b0, REG_ID, '0, id);
             apb_wait(id, result);
             if (kind == 4) begin
-              if (result.error || result.abandoned || result.data !== ID_VALUE) fail("access right after presetn not served");
-            end else if (result.abandoned || (!result.error && result.data !== ID_VALUE)) begin
+              if (result.error || result.abandoned || result.data !== id_value) fail("access right after presetn not served");
+            end else if (result.abandoned || (!result.error && result.data !== id_value)) begin
               fail("access right after rst_n gave a wrong answer");
             end
           end
@@ -3068,7 +3426,7 @@
         apb_queue(1'b0, REG_ARENA_BASE_HI, '0, read_id);
         apb_wait(id, written);
         apb_wait(read_id, result);
-        if (!written.abandoned && (written.error || written.data !== ID_VALUE)) fail("read completed before presetn is wrong");
+        if (!written.abandoned && (written.error || written.data !== id_value)) fail("read completed before presetn is wrong");
         if (result.error || result.abandoned || result.data !== 32'd0) fail("read after presetn during a read not served");
       end
       if (completions == 0) fail("crossings: no presetn of the read sweep fell while PREADY was high");
@@ -3125,6 +3483,116 @@
       end
       drain("crossings");
       check_idle("crossings");
+      if (revision >= 2) pointer_crossings(duration_ns);
+    endtask
+
+    // ALLOC_PTR written while idle, each reset alone during the write, and a write in the first access after it
+    static task automatic pointer_crossings(input real duration_ns);
+      apb_result_t result;
+      apb_result_t written;
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+      real offset_ns;
+      int id;
+      int read_id;
+      int taken;
+      int kept;
+      reg_write(REG_CTRL, 32'd0);
+      drain("pointer crossings");
+      check_idle("pointer crossings");
+
+      // presetn during the write, and a read in the first pclk cycle after it. Each write raises the pointer, since
+      // software lowers it only after a clear.
+      load_idle(32'h000A_AAAB, "pointer crossings");
+      old_value = 32'h000A_AAAB;
+      taken = 0;
+      kept = 0;
+      for (offset_ns = 0.37; offset_ns < duration_ns + 12.0; offset_ns = offset_ns + 6.1) begin
+        new_value = old_value + 32'h0001_1111;
+        @(negedge pclk);
+        apb_queue(1'b1, REG_ALLOC_PTR, new_value, id);
+        @(posedge pclk);
+        #(offset_ns);
+        presetn = 1'b0;
+        #(50.0);
+        presetn = 1'b1;
+        apb_queue(1'b0, REG_ALLOC_PTR, '0, read_id);
+        apb_wait(id, written);
+        apb_wait(read_id, result);
+        if (result.error || result.abandoned) begin
+          fail("read of ALLOC_PTR in the first pclk cycle after presetn not served");
+        end else if (result.data === new_value) begin
+          taken++;
+          load_pointer(new_value);
+          old_value = new_value;
+        end else if (result.data === old_value) begin
+          kept++;
+          if (!written.abandoned) fail("a completed write of ALLOC_PTR was not applied");
+        end else begin
+          fail($sformatf("ALLOC_PTR %h after presetn during its write: neither %h nor %h", result.data, old_value, new_value));
+          if (result.data[31:21] == 11'd0) load_pointer(result.data);
+          old_value = result.data;
+        end
+      end
+      $display("crossings: presetn during ALLOC_PTR writes, %0d applied, %0d dropped", taken, kept);
+
+      // presetn, then a write in the first access after it
+      pulse_reset(1'b0, 1'b1, 50.0);
+      apb_queue(1'b1, REG_ALLOC_PTR, 32'h0000_5A5B, id);
+      apb_wait(id, written);
+      if (written.error || written.abandoned) fail("write of ALLOC_PTR in the first access after presetn not served");
+      else load_pointer(32'h0000_5A5B);
+      reg_expect(REG_ALLOC_PTR, 32'h0000_5A5B, 32'hFFFF_FFFF, "ALLOC_PTR written in the first access after presetn");
+
+      // rst_n during the write: PSLVERR, and the pointer is 1 after the reset either way
+      taken = 0;
+      for (offset_ns = 0.37; offset_ns < duration_ns + 12.0; offset_ns = offset_ns + 9.1) begin
+        realtime fall;
+        load_idle(32'h0000_0800 + 32'(taken), "rst_n sweep of ALLOC_PTR");
+        @(negedge pclk);
+        apb_queue(1'b1, REG_ALLOC_PTR, 32'h0012_3457, id);
+        @(posedge pclk);
+        #(offset_ns);
+        fall = $realtime;
+        rst_n = 1'b0;
+        #(50.0);
+        rst_n = 1'b1;
+        apb_wait(id, written);
+        if (written.abandoned) fail("write of ALLOC_PTR abandoned by rst_n");
+        else if (written.end_time > fall && !written.error && written.end_time - fall > 50.0) begin
+          fail($sformatf("write of ALLOC_PTR completed without PSLVERR %0.1f ns after rst_n fell during it",
+                         written.end_time - fall));
+        end
+        if (written.error) taken++;
+        wait_clear_done("rst_n sweep of ALLOC_PTR");
+        reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, "ALLOC_PTR after rst_n during its write");
+      end
+      $display("crossings: rst_n during ALLOC_PTR writes, %0d answered with PSLVERR", taken);
+
+      // rst_n, then a write in the first access after it: the table clear is running, or PSLVERR
+      for (int i = 0; i < 3; i++) begin
+        load_idle(32'h0000_0ABC + 32'(i), "write after rst_n");
+        @(negedge clk);
+        #(0.2);
+        rst_n = 1'b0;
+        #(60.0);
+        @(negedge pclk);
+        #(1.0 + 3.0 * i);
+        rst_n = 1'b1;
+        apb_queue(1'b1, REG_ALLOC_PTR, 32'h0000_0DEF, id);
+        apb_wait(id, written);
+        if (written.abandoned) fail("write of ALLOC_PTR in the first access after rst_n abandoned");
+        wait_clear_done("write after rst_n");
+        reg_expect(REG_ALLOC_PTR, 32'd1, 32'hFFFF_FFFF, "ALLOC_PTR after a write in the first access after rst_n");
+      end
+
+      // traffic from a loaded pointer
+      load_idle(32'h0003_0001, "traffic after the pointer crossings");
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      traffic_new_pct = 50;
+      run_fields(200);
+      drain("traffic after the pointer crossings");
+      check_idle("traffic after the pointer crossings");
     endtask
 
     static task automatic finish_run();
@@ -3165,11 +3633,13 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("revision=%d", revision));
+    if (revision == 1) id_value = ID_VALUE_REVISION_1;
     trace = $test$plusargs("trace");
     verbose = $test$plusargs("verbose");
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     for (int i = 0; i < 8; i++) void'(rand32());
-    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
+    $display("run %s seed %0d revision %0d clk period %0.3f ns", test_name, seed, revision, period_ns);
     case (test_name)
       "workload": bench::run_workload();
       "latency": bench::run_latency();
