--- a/tb/ddu_tb_pkg.sv
+++ b/tb/ddu_tb_pkg.sv
@@ -30,7 +30,8 @@
   localparam logic [11:0] REG_PARITY_ERRORS = 12'h038;
   localparam logic [11:0] REG_BIST_CYCLES   = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5502;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5503;
+  localparam logic [31:0] ID_VALUE_REVISION_2 = 32'h4444_5502;
   localparam logic [31:0] ID_VALUE_REVISION_1 = 32'h4444_5501;
 
   // bits 31:27 of each way's field in a meta word, unused and written 0
--- a/tb/ddu_tb.sv
+++ b/tb/ddu_tb.sv
@@ -7,7 +7,7 @@
   // run selection
   string test_name = "workload";
   int    seed = 1;
-  int    revision = 2;
+  int    revision = 3;
   logic [31:0] id_value = ID_VALUE;
   bit    trace = 1'b0;
   bit    verbose = 1'b0;
@@ -156,6 +156,17 @@
     return rand_range(99, 0);
   endfunction
 
+  // time and count of the rising edges of clk, both taken in one process so that they always agree
+  realtime clk_rise_time = 0;
+  longint  clk_rises = 0;
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+    clk_rises++;
+  end
+
+  // release of a held patch, from the arrival of a request, that puts the request's access in a clear's first cycle
+  longint  window_release = 0;
+
   // clock generation
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -2502,6 +2513,7 @@
         pointer_parity();
         pointer_above_limit();
         pointer_top();
+        room_after_load();
         high_handles(32'h0018_0000, 24, 1'b0);
         high_handles(32'h001F_FF00, 12, 1'b1);
       end
@@ -2644,6 +2656,36 @@
       check_idle("limit raised");
     endtask
 
+    // The room that the allocator walks with follows a load three cycles later, and the access that sets CTRL.ENABLE
+    // comes more than 20 cycles after the load, so the first fields after it see the loaded pointer's room. From no
+    // room to twelve granules, and from more than twelve to one.
+    static task automatic room_after_load();
+      field_t burst[$];
+      field_t late;
+      int nulls;
+      clear_tables("room after a load");
+      set_limit(64'h900);
+      late = make_field(new_key(-1, -1, 3), 3);
+      load_and_send(32'h0000_0900, '{late}, "no room after a load");
+      expect_handle(late, 0, "one granule at pointer 900, limit 900");
+
+      for (int i = 0; i < 14; i++) burst.push_back(make_field(new_key(-1, -1, 5), 5));
+      load_and_send(32'h0000_08F4, burst, "room of twelve granules after a load");
+      nulls = 0;
+      foreach (burst[i]) if (current_handle(burst[i].key, 5) == 0) nulls++;
+      if (nulls != 2) fail($sformatf("%0d of 14 one-granule keys refused with twelve granules of room after a load", nulls));
+
+      set_limit(64'hA00);
+      load_and_send(32'h0000_0100, '{make_field(new_key(-1, -1, 7), 7)}, "room before a load of one granule");
+      burst.delete();
+      for (int i = 0; i < 3; i++) burst.push_back(make_field(new_key(-1, -1, 2), 2));
+      load_and_send(32'h0000_09FF, burst, "room of one granule after a load");
+      nulls = 0;
+      foreach (burst[i]) if (current_handle(burst[i].key, 2) == 0) nulls++;
+      if (nulls != 2) fail($sformatf("%0d of 3 one-granule keys refused with one granule of room after a load", nulls));
+      check_idle("room after a load");
+    endtask
+
     // the last granules of the 21-bit range
     static task automatic pointer_top();
       field_t wide;
@@ -3108,6 +3150,7 @@
       run_fields(200);
       drain("registers end");
       check_idle("registers end");
+      if (revision >= 3) clear_window();
       scan_test_mode();
     endtask
 
@@ -3167,6 +3210,334 @@
       check_idle("clear running");
     endtask
 
+    // A clear that waited for idle starts in a cycle C that follows the last patch leaving the block, and the banks
+    // report it busy from C+3. Each case below holds one patch at the sink, writes CTRL.CLEAR behind it, starts an
+    // access whose request reaches the clk side in a known cycle, and lets the patch go so that the access falls a
+    // chosen number of cycles after C. window_release is the cycle of that release, counted from the request's
+    // arrival, that puts the access in C itself.
+
+    static function automatic string window_cycle(longint distance);
+      if (distance == 0) return "C";
+      return (distance > 0) ? $sformatf("C+%0d", distance) : $sformatf("C-%0d", -distance);
+    endfunction
+
+    // Queue an access whose request reaches the clk side in the middle of a clk cycle, and return that cycle. The
+    // master starts the access at the next rising edge of pclk, and the request rises three pclk edges later.
+    static task automatic queue_aligned(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                                        output int id, output longint arrival);
+      real ahead;
+      real phase;
+      do begin
+        @(negedge apb_clock);
+        ahead = $realtime + 35.0 - clk_rise_time;
+        phase = ahead - period_ns * $floor(ahead / period_ns);
+      end while (phase < 0.25 * period_ns || phase > 0.75 * period_ns);
+      arrival = clk_rises + longint'($floor(ahead / period_ns));
+      apb_queue(write, addr, data, id);
+    endtask
+
+    // one new key in flight with its patch held at the sink, and a clear that waits for it
+    static task automatic window_hold(output field_t held);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      sink_stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
+      held = make_field(new_key(-1, -1, 6), 6);
+      send(held);
+      while (pat_valid !== 1'b1 || outstanding != 0) @(negedge clk);
+      wait_cycles(8);
+      reg_write(REG_CTRL, CTRL_CLEAR);
+    endtask
+
+    // an access in cycle C + distance of a clear that waited
+    static task automatic window_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                                        input int distance, output apb_result_t result, output field_t held);
+      int id;
+      longint arrival;
+      window_hold(held);
+      queue_aligned(write, addr, data, id, arrival);
+      sink_stall_until = arrival + window_release - distance;
+      apb_wait(id, result);
+      if (result.error || result.abandoned) begin
+        fail($sformatf("clear window: access to %h in %s not served", addr, window_cycle(distance)));
+      end
+    endtask
+
+    // The clear sets the pointer to 1 in its first cycle, so ALLOC_PTR reads the held key's allocation up to C and 1
+    // from C+1. Reads at successive releases find the one that puts an access in C.
+    static task automatic window_calibrate();
+      apb_result_t result;
+      field_t held;
+      bit later_seen;
+      later_seen = 1'b0;
+      for (longint offset = -8; offset <= 2; offset++) begin
+        window_release = offset;
+        window_access(1'b0, REG_ALLOC_PTR, '0, 0, result, held);
+        wait_clear_done("clear window");
+        if (result.data == 32'(arena_pointer)) begin
+          if (!later_seen) fail("clear window: the held patch let go at the earliest release still leaves the pointer");
+          $display("clear window: a request arriving in cycle A falls in C when the held patch is let go in cycle A%s%0d",
+                   offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+          return;
+        end
+        if (result.data != 32'd1) fail($sformatf("clear window: ALLOC_PTR reads %h during a clear that waited", result.data));
+        later_seen = 1'b1;
+      end
+      fail("clear window: no release of the held patch puts an access in the clear's first cycle");
+    endtask
+
+    // the held key and a new one after the clear
+    static task automatic window_fields(input field_t held, input logic [31:0] pointer, input string what);
+      field_t again;
+      field_t fresh;
+      again = make_field(held.key, int'(held.len));
+      fresh = make_field(new_key(-1, -1, 11), 11);
+      send_burst('{again, fresh});
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      drain(what);
+      if (patch_handle(again) != int'(pointer)) begin
+        fail($sformatf("%s: the key held before the clear got handle %0d, expected %0d", what, patch_handle(again),
+                       pointer));
+      end
+      if (patch_handle(fresh) <= 0) fail($sformatf("%s: a new key after the clear got handle %0d", what, patch_handle(fresh)));
+    endtask
+
+    // STATUS after a BIST start that the block must refuse; a start that was taken is followed to its end
+    static task automatic window_bist_outcome(input string what, input bit done_before, output bit taken);
+      logic [31:0] status;
+      logic [31:0] fail_bits;
+      logic [31:0] bist_cycles;
+      reg_read(REG_STATUS, status);
+      taken = status[STATUS_BIST_BUSY] || (status[STATUS_BIST_DONE] && !done_before);
+      if (!taken) return;
+      fail($sformatf("%s: BIST started", what));
+      epoch_pending = 1'b1;
+      bist_epoch_pending = 1'b1;
+      for (int i = 0; i < 600 && !(status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]); i++) begin
+        reg_read(REG_STATUS, status);
+      end
+      if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]) fail($sformatf("%s: the BIST that started does not end", what));
+      reg_read(REG_BIST_CYCLES, bist_cycles);
+      reg_read(REG_BIST_FAIL, fail_bits);
+      $display("%s: BIST ran %0d cycles, BIST_FAIL %h, STATUS %h", what, bist_cycles, fail_bits, status);
+      if (fail_bits != 32'd0) fail($sformatf("%s: BIST_FAIL %h after the BIST that started", what, fail_bits));
+    endtask
+
+    // STATUS once the clear has ended, and BIST_REFUSED cleared
+    static task automatic window_settled(input string what, input logic [31:0] expected);
+      logic [31:0] status;
+      wait_clear_done(what);
+      reg_read(REG_STATUS, status);
+      if ((status & 32'h1F) != expected) fail($sformatf("%s: STATUS %h after the clear, expected %h", what, status, expected));
+      reg_write(REG_STATUS, 32'h10);
+    endtask
+
+    // STATUS read in C + distance: CLEARING from C on, and IDLE again once the banks report the clear, since nothing
+    // is in flight
+    static task automatic window_status(input int distance);
+      apb_result_t result;
+      field_t held;
+      string what;
+      what = $sformatf("clear window: STATUS in %s", window_cycle(distance));
+      window_access(1'b0, REG_STATUS, '0, distance, result, held);
+      $display("%s reads %h", what, result.data);
+      if (result.data[1:0] != ((distance < 3) ? 2'b10 : 2'b11)) fail($sformatf("%s reads %h", what, result.data));
+      wait_clear_done(what);
+      window_fields(held, 32'd1, what);
+    endtask
+
+    // BIST_START in C + distance: refused
+    static task automatic window_bist(input int distance);
+      apb_result_t result;
+      field_t held;
+      logic [31:0] status;
+      logic [31:0] done;
+      bit taken;
+      string what;
+      what = $sformatf("clear window: BIST_START in %s", window_cycle(distance));
+      reg_read(REG_STATUS, status);
+      done = status & 32'h08;
+      meta_rule(1'b0);
+      window_access(1'b1, REG_CTRL, CTRL_BIST_START, distance, result, held);
+      window_bist_outcome(what, done[STATUS_BIST_DONE], taken);
+      wait_clear_done(what);
+      meta_rule(1'b1);
+      if (taken) $display("%s: taken", what);
+      else $display("%s: refused", what);
+      window_settled(what, taken ? 32'h09 : (32'h11 | done));
+      window_fields(held, 32'd1, what);
+    endtask
+
+    // ALLOC_PTR written in C + distance: ignored, the pointer reads 1 after the clear
+    static task automatic window_pointer(input int distance);
+      apb_result_t result;
+      field_t held;
+      logic [31:0] value;
+      logic [31:0] pointer;
+      string what;
+      what = $sformatf("clear window: ALLOC_PTR written in %s", window_cycle(distance));
+      value = 32'h0004_0000 + 32'(distance * 256);
+      window_access(1'b1, REG_ALLOC_PTR, value, distance, result, held);
+      wait_clear_done(what);
+      reg_read(REG_ALLOC_PTR, pointer);
+      $display("%s: ALLOC_PTR reads %h after the clear", what, pointer);
+      if (pointer == value) begin
+        fail($sformatf("%s: the write was taken", what));
+        load_pointer(value);
+      end else if (pointer != 32'd1) begin
+        fail($sformatf("%s: ALLOC_PTR reads %h after the clear", what, pointer));
+      end
+      window_fields(held, pointer, what);
+    endtask
+
+    // CTRL.CLEAR of an idle block starts the clear in the fifth cycle after its access, and the next access comes
+    // more than 20 cycles later, when the banks report it
+    static task automatic window_not_waited(input bit pointer);
+      logic [31:0] status;
+      logic [31:0] value;
+      logic [31:0] done;
+      field_t held;
+      bit taken;
+      string what;
+      if (pointer) what = "clear that did not wait: ALLOC_PTR written";
+      else what = "clear that did not wait: BIST_START";
+      reg_write(REG_CTRL, 32'd0);
+      drain(what);
+      reg_read(REG_STATUS, status);
+      done = status & 32'h08;
+      held = make_field(new_key(-1, -1, 4), 4);
+      send(held);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      drain(what);
+      reg_write(REG_CTRL, CTRL_CLEAR);
+      if (pointer) begin
+        reg_write(REG_ALLOC_PTR, 32'h0005_0000);
+        reg_expect(REG_STATUS, 32'h02, 32'h06, {what, ": STATUS"});
+        wait_clear_done(what);
+        reg_read(REG_ALLOC_PTR, value);
+        $display("%s: ALLOC_PTR reads %h after the clear", what, value);
+        if (value != 32'd1) fail($sformatf("%s: ALLOC_PTR reads %h after the clear", what, value));
+        if (value == 32'h0005_0000) load_pointer(value);
+        window_fields(held, value, what);
+      end else begin
+        meta_rule(1'b0);
+        reg_write(REG_CTRL, CTRL_BIST_START);
+        window_bist_outcome(what, done[STATUS_BIST_DONE], taken);
+        wait_clear_done(what);
+        meta_rule(1'b1);
+        if (taken) $display("%s: taken", what);
+        else $display("%s: refused", what);
+        window_settled(what, taken ? 32'h09 : (32'h11 | done));
+        window_fields(held, 32'd1, what);
+      end
+    endtask
+
+    // rst_n falls in cycle C + distance, while a BIST start arrives in C+1. The reset acts at the third rising edge
+    // after it falls, and the request's cycle in the clk domain is the third after its arrival.
+    static task automatic window_clock_reset(input int distance);
+      apb_result_t result;
+      field_t held;
+      int id;
+      longint arrival;
+      longint first;
+      string what;
+      what = $sformatf("clear window: rst_n falling in %s", window_cycle(distance));
+      meta_rule(1'b0);
+      window_hold(held);
+      queue_aligned(1'b1, REG_CTRL, CTRL_BIST_START, id, arrival);
+      sink_stall_until = arrival + window_release - 1;
+      first = arrival + 3 - 1;
+      while (clk_rises < first + distance) @(negedge clk);
+      #(0.2);
+      rst_n = 1'b0;
+      #(60.0);
+      rst_n = 1'b1;
+      apb_wait(id, result);
+      if (result.abandoned || (result.error && result.data !== 32'd0)) fail($sformatf("%s: wrong answer to the start", what));
+      wait_clear_done(what);
+      meta_rule(1'b1);
+      if (result.error) $display("%s: the start completed with PSLVERR", what);
+      else $display("%s: the start completed", what);
+      expect_reset_values(what, 1'b0);
+      window_fields(held, 32'd1, what);
+    endtask
+
+    // presetn during an access that arrives in C+1. The access is abandoned; the start or the write has reached the
+    // clk side whole or not at all, and is refused there.
+    static task automatic window_apb_reset(input bit pointer, input real lag_ns);
+      apb_result_t result;
+      field_t held;
+      logic [31:0] status;
+      logic [31:0] done;
+      logic [31:0] value;
+      int id;
+      longint arrival;
+      bit taken;
+      string what;
+      if (pointer) what = $sformatf("clear window: presetn %0.1f ns into an ALLOC_PTR write in C+1", lag_ns);
+      else what = $sformatf("clear window: presetn %0.1f ns into a BIST start in C+1", lag_ns);
+      reg_read(REG_STATUS, status);
+      done = status & 32'h08;
+      if (!pointer) meta_rule(1'b0);
+      window_hold(held);
+      queue_aligned(1'b1, pointer ? REG_ALLOC_PTR : REG_CTRL, pointer ? 32'h0006_0000 : CTRL_BIST_START, id, arrival);
+      sink_stall_until = arrival + window_release - 1;
+      @(posedge apb_clock);
+      #(lag_ns);
+      presetn = 1'b0;
+      #(50.0);
+      presetn = 1'b1;
+      apb_wait(id, result);
+      if (pointer) begin
+        wait_clear_done(what);
+        reg_read(REG_ALLOC_PTR, value);
+        $display("%s: ALLOC_PTR reads %h after the clear", what, value);
+        if (value != 32'd1) fail($sformatf("%s: ALLOC_PTR reads %h after the clear", what, value));
+        if (value == 32'h0006_0000) load_pointer(value);
+        window_fields(held, value, what);
+      end else begin
+        window_bist_outcome(what, done[STATUS_BIST_DONE], taken);
+        wait_clear_done(what);
+        meta_rule(1'b1);
+        reg_read(REG_STATUS, status);
+        if (taken) $display("%s: the start was taken", what);
+        else if (status[STATUS_BIST_REFUSED]) $display("%s: the start was refused", what);
+        else $display("%s: the start never reached the clk side", what);
+        window_settled(what, taken ? 32'h09 : ((status & 32'h10) | 32'h01 | done));
+        window_fields(held, 32'd1, what);
+      end
+    endtask
+
+    // every case of an access and a reset meeting the first cycles of a clear
+    static task automatic clear_window();
+      watchdog_cycles = watchdog_cycles + 120000;
+      traffic_defaults();
+      reg_write(REG_CTRL, 32'd0);
+      drain("clear window");
+      check_idle("clear window");
+      window_calibrate();
+      for (int distance = 0; distance < 4; distance++) window_status(distance);
+      for (int distance = 0; distance < 4; distance++) window_bist(distance);
+      for (int distance = 0; distance < 4; distance++) window_pointer(distance);
+      window_not_waited(1'b0);
+      window_not_waited(1'b1);
+      for (int distance = -3; distance < 3; distance++) window_clock_reset(distance);
+      for (int i = 0; i < 4; i++) begin
+        window_apb_reset(1'b0, 0.37 + 12.0 * i);
+        window_apb_reset(1'b1, 0.37 + 12.0 * i);
+      end
+      sink_stall_until = 0;
+      reg_write(REG_CTRL, 32'd0);
+      drain("clear window");
+      check_idle("clear window");
+    endtask
+
+    static task automatic run_clear_window();
+      watchdog_cycles = 20000;
+      traffic_defaults();
+      power_on();
+      wait_clear_done("clear window");
+      clear_window();
+    endtask
+
     // scan test with scan_en at 0
     static task automatic scan_test_mode();
       logic [31:0] limit;
@@ -3635,6 +4006,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("revision=%d", revision));
     if (revision == 1) id_value = ID_VALUE_REVISION_1;
+    if (revision == 2) id_value = ID_VALUE_REVISION_2;
     trace = $test$plusargs("trace");
     verbose = $test$plusargs("verbose");
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
@@ -3653,6 +4025,7 @@
       "registers": bench::run_registers();
       "resets": bench::run_resets();
       "crossings": bench::run_crossings();
+      "clear_window": bench::run_clear_window();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     bench::finish_run();
