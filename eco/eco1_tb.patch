diff -ruN a/tb/ec_model_pkg.sv b/tb/ec_model_pkg.sv
--- a/tb/ec_model_pkg.sv	2026-12-24 15:38:47.521336259 +0000
+++ b/tb/ec_model_pkg.sv	2026-12-24 15:38:50.827381905 +0000
@@ -138,13 +138,23 @@
       return result;
     endfunction
 
+    // Set by residual() when the clamp changed I or Q
+    bit         clip_i;
+    bit         clip_q;
+
     function cplx_t residual(int ri, int rq, int m, bit bypass);
-      cplx_t y;
-      cplx_t e;
+      cplx_t  y;
+      cplx_t  e;
+      longint difference_i;
+      longint difference_q;
       y = '{0, 0};
       if (!bypass && cfg.cancel_en) y = estimate(m);
-      e.i = sat12(longint'(sign12(ri)) - longint'(y.i));
-      e.q = sat12(longint'(sign12(rq)) - longint'(y.q));
+      difference_i = longint'(sign12(ri)) - longint'(y.i);
+      difference_q = longint'(sign12(rq)) - longint'(y.q);
+      e.i = sat12(difference_i);
+      e.q = sat12(difference_q);
+      clip_i = longint'(e.i) != difference_i;
+      clip_q = longint'(e.q) != difference_q;
       return e;
     endfunction
 
diff -ruN a/tb/tb_echo_canceller.sv b/tb/tb_echo_canceller.sv
--- a/tb/tb_echo_canceller.sv	2026-12-24 15:38:47.521513020 +0000
+++ b/tb/tb_echo_canceller.sv	2026-12-24 15:49:41.383175432 +0000
@@ -304,6 +304,38 @@
   int     misses = 0;
   bit     schedule_error = 0;
 
+  // Clamped residuals by the clk edge that loaded them, and the range of
+  // CLIP_COUNT that the last STATUS read left
+  typedef struct {
+    longint loaded;
+    bit     sure;
+  } clip_t;
+  clip_t  clips[$];
+  int     clips_low = 0;
+  int     clips_high = 0;
+  int     last_clip_count = 0;
+
+  // STATUS reads whose CLIP_COUNT is checked once the clips of their last
+  // clock are known
+  typedef struct {
+    longint first;
+    longint last;
+    int     count;
+    string  when;
+  } clip_read_t;
+  clip_read_t clip_reads[$];
+
+  // Received samples steered against the estimate, each clip at the next
+  // strobe that can make it or at one given strobe
+  typedef struct {
+    bit     clip_i;
+    bit     clip_q;
+    longint strobe;
+  } clip_request_t;
+  clip_request_t clip_plan[$];
+  bit     steer_rx = 0;
+  int     clips_made = 0;
+
   // CANCEL_EN change window
   bit     cancel_open = 0;
   bit     cancel_new = 0;
@@ -332,6 +364,8 @@
     int     candidate_q;
     int     base_i;
     int     base_q;
+    bit     clip;
+    bit     alt_clip;
   } expect_t;
   expect_t expected[$];
 
@@ -550,6 +584,11 @@
     update_dropped.delete();
     misses = 0;
     schedule_error = 0;
+    clips.delete();
+    clips_low = 0;
+    clips_high = 0;
+    clip_reads.delete();
+    clip_plan.delete();
     candidate_valid = 0;
     cancel_open = 0;
     pending_valid = 0;
@@ -677,6 +716,8 @@
       resid_q[rx_count % RING] = 0;
       vif.rx_i = 12'(sat12(main_i + rx_echo_i[rx_count % RING]));
       vif.rx_q = 12'(sat12(main_q + rx_echo_q[rx_count % RING]));
+      if (steer_rx)
+        steer_sample(e);
       current_rx = rx_count;
       if (boundaries_on && rx_count == next_boundary_rx) begin
         vif.pil_symbol_start = 1;
@@ -693,6 +734,48 @@
     drive_pilot(e);
   endtask
 
+  // Choose the received sample against the model's estimate, so that the
+  // clamp changes exactly the parts that the plan asks for. Only a regular
+  // strobe away from a boundary action is steered, since its estimate is
+  // known one clock ahead. In the uncancelled strobes the same samples are
+  // sent, and must not clip.
+  task steer_sample(longint e);
+    cplx_t y;
+    bit    want_i;
+    bit    want_q;
+    if (!rx_started || pairing_open || action_valid || e - last_rx_cycle != SLOT_CLOCKS)
+      return;
+    y = model.estimate(int'(pair_base + pair_step));
+
+    // Drop requests for strobes already gone
+    while (clip_plan.size() > 0 && clip_plan[0].strobe >= 0 && clip_plan[0].strobe < e)
+      void'(clip_plan.pop_front());
+
+    // Take the next request if the estimate allows it
+    want_i = 0;
+    want_q = 0;
+    if (clip_plan.size() > 0 && (clip_plan[0].strobe < 0 || clip_plan[0].strobe == e)) begin
+      if ((!clip_plan[0].clip_i || y.i != 0) && (!clip_plan[0].clip_q || y.q != 0)) begin
+        want_i = clip_plan[0].clip_i;
+        want_q = clip_plan[0].clip_q;
+        clips_made++;
+        void'(clip_plan.pop_front());
+      end else if (clip_plan[0].strobe == e) begin
+        void'(clip_plan.pop_front());
+      end
+    end
+    vif.rx_i = 12'(steer_part(signed12(vif.rx_i), y.i, want_i));
+    vif.rx_q = 12'(steer_part(signed12(vif.rx_q), y.q, want_q));
+  endtask
+
+  function int steer_part(int received, int estimate, bit clip);
+    if (clip)
+      return estimate > 0 ? -2048 : 2047;
+    if (received - estimate >= -2048 && received - estimate <= 2047)
+      return received;
+    return sat12(estimate);
+  endfunction
+
   // Pilots stay offered until taken, and new ones keep clear of boundary strobes
   task drive_pilot(longint e);
     longint ahead;
@@ -762,6 +845,7 @@
       cancel_settled = cycle;
     end
     check_residual();
+    settle_clip_reads();
 
     if (cancel_open && cycle > cancel_deadline)
       close_cancel_window();
@@ -1057,6 +1141,7 @@
     r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
     x.value_i = r.i;
     x.value_q = r.q;
+    x.clip = model.clip_i || model.clip_q;
     if (cancel_open) begin
       saved_cancel = model.cfg.cancel_en;
       model.cfg.cancel_en = cancel_new;
@@ -1065,6 +1150,7 @@
       x.has_alt = 1;
       x.alt_i = r.i;
       x.alt_q = r.q;
+      x.alt_clip = model.clip_i || model.clip_q;
     end
     if (candidate_valid) begin
       saved = model.active;
@@ -1152,6 +1238,13 @@
     resid_i[x.rx_number % RING] = value_i;
     resid_q[x.rx_number % RING] = value_q;
 
+    // Note a clamped residual at the edge that loaded it. Where both enables
+    // give the same value, only one of them may have clamped it.
+    if (match && match_alt && x.clip != x.alt_clip)
+      clips.push_back('{cycle - 1, 0});
+    else if ((!match && match_alt) ? x.alt_clip : x.clip)
+      clips.push_back('{cycle - 1, 1});
+
     // Observe when a new set is first in use
     if (x.has_candidate && candidate_valid && !candidate_seen && x.candidate_id == candidate_id &&
         (x.candidate_i != x.base_i || x.candidate_q != x.base_q) &&
@@ -1297,7 +1390,7 @@
     ahb_result_t r;
     logic [11:0] addr;
     bus_read(ADDR_INFO, r);
-    check(!r.error && r.data == {16'hEC01, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
+    check(!r.error && r.data == {16'hEC02, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
     for (int a = 1; a <= 7; a++) begin
       addr = 12'(4 * a);
       bus_read(addr, r);
@@ -1415,8 +1508,72 @@
           $sformatf("STATUS.UPDATE_COUNT is %0d, expected %0d..%0d %s", r.data[31:16], low, high, when));
     schedule_error = 0;
     misses = 0;
+    last_clip_count = int'(r.data[7:1]);
+    if (!r.error && !r.lost)
+      clip_reads.push_back('{start, cycle, last_clip_count, when});
   endtask
 
+  // Check CLIP_COUNT of a STATUS read once every clip up to its last clock
+  // is known. The clearing edge lies after the read's first clock and no
+  // later than its last, so a clip in between may count on either side.
+  function void settle_clip_reads();
+    clip_read_t read;
+    int before_low;
+    int before_high;
+    int window_low;
+    int window_high;
+    int low;
+    int high;
+    while (clip_reads.size() > 0 && clip_reads[0].last < cycle) begin
+      read = clip_reads.pop_front();
+
+      // Sort the clips into those before the read and those during it
+      before_low = 0;
+      before_high = 0;
+      window_low = 0;
+      window_high = 0;
+      while (clips.size() > 0 && clips[0].loaded <= read.last) begin
+        if (clips[0].loaded <= read.first) begin
+          before_low += int'(clips[0].sure);
+          before_high++;
+        end else begin
+          window_low += int'(clips[0].sure);
+          window_high++;
+        end
+        void'(clips.pop_front());
+      end
+
+      // Compare the saturated count
+      low = clips_low + before_low;
+      high = clips_high + before_high + window_high;
+      if (low > 127)
+        low = 127;
+      if (high > 127)
+        high = 127;
+      if (low == high)
+        check(read.count == low, $sformatf("STATUS.CLIP_COUNT is %0d, expected %0d %s", read.count, low, read.when));
+      else
+        check(read.count >= low && read.count <= high,
+              $sformatf("STATUS.CLIP_COUNT is %0d, expected %0d..%0d %s", read.count, low, high, read.when));
+
+      // Keep the clips from the clearing edge on. Below saturation the read
+      // gives exactly how many came before it.
+      if (read.count < 127) begin
+        low = clips_low + before_low + window_low - read.count;
+        high = clips_high + before_high + window_high - read.count;
+        clips_low = low > 0 ? low : 0;
+        clips_high = high < window_high ? high : window_high;
+      end else begin
+        clips_low = 0;
+        clips_high = window_high;
+      end
+      if (clips_high < clips_low) begin
+        clips_low = 0;
+        clips_high = window_high;
+      end
+    end
+  endfunction
+
   //--------------------------------------------------------------------------
   // Sequences
 
@@ -2642,6 +2799,182 @@
     progress($sformatf("%0d random events", events));
   endtask
 
+  // Ask for clips at the next strobes that can make them, and wait until
+  // the last one is counted
+  task make_clips(bit clip_i, bit clip_q, int count);
+    for (int n = 0; n < count; n++)
+      clip_plan.push_back('{clip_i, clip_q, -1});
+    while (clip_plan.size() > 0)
+      @(posedge vif.clk);
+    wait_cycles(6);
+  endtask
+
+  task test_clip();
+    ec_config_t a;
+    ahb_result_t r;
+    longint start;
+    longint target;
+    int span;
+    int made;
+    int first;
+    int retries;
+    int counted_before;
+    int counted_after;
+    bit adapted;
+    budget_cycles = 60000;
+    default_echo();
+    channel.coupling_delay = 36;
+    channel.modulator_delay = 16;
+    short_symbols(540);
+    a = make_set(1, 1, 36, 16, 2, 0);
+    bring_up(a, 2, 540, 60);
+
+    // Adapt once, then hold the set by stopping the boundaries
+    wait_symbols(3);
+    stop_symbols();
+    wait_cycles(8 * SLOT_CLOCKS);
+    adapted = 0;
+    for (int t = 0; t < TAPS; t++)
+      if (model.active[t].i != 0 || model.active[t].q != 0)
+        adapted = 1;
+    check(adapted, "no coefficient set in use before the clips");
+    check_registers("in the clip run");
+    steer_rx = 1;
+    wait_cycles(4 * SLOT_CLOCKS);
+
+    // Clip I, Q and both, one residual each
+    check_status("before the single clips");
+    make_clips(1, 0, 1);
+    check_status("after a clip in I");
+    check(last_clip_count == 1, $sformatf("a clip in I alone counts %0d", last_clip_count));
+    make_clips(0, 1, 1);
+    check_status("after a clip in Q");
+    check(last_clip_count == 1, $sformatf("a clip in Q alone counts %0d", last_clip_count));
+    make_clips(1, 1, 1);
+    check_status("after a clip in both");
+    check(last_clip_count == 1, $sformatf("a clip in I and Q counts %0d", last_clip_count));
+    progress("single clips in I, Q and both read back");
+
+    // Saturate the count, then read twice
+    made = clips_made;
+    make_clips(1, 1, 140);
+    check(clips_made - made == 140, $sformatf("%0d clips made, 140 asked for", clips_made - made));
+    check_status("after 140 clips");
+    check(last_clip_count == 127, $sformatf("CLIP_COUNT is %0d after 140 clips", last_clip_count));
+    check_status("right after the saturated read");
+    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d on the read after the clearing one", last_clip_count));
+    make_clips(0, 1, 3);
+    check_status("after 3 clips");
+    check(last_clip_count == 3, $sformatf("CLIP_COUNT is %0d after 3 clips", last_clip_count));
+    progress("CLIP_COUNT saturated at 127 and cleared by the read");
+
+    // Time a read, so that the sweep below takes its clearing edge across the residual
+    start = cycle;
+    check_status("to time a read");
+    span = int'(cycle - start) + 3;
+    check(span < 4 * SLOT_CLOCKS, $sformatf("a STATUS read takes %0d clocks", span));
+    progress($sformatf("a STATUS read takes %0d clocks", span - 3));
+
+    // Sweep the start of a read over every clk offset before a clipping
+    // residual. The bench runs hclk at 23/14 clk periods, so a read clears
+    // at only 14 of every 23 clk edges, and each edge that it cannot clear
+    // at lies between two that it can. The targets of the first sweep repeat
+    // every 23 strobes, which keeps their phase against hclk, and those of
+    // the second lie 18 strobes later, one clk edge further in that pattern.
+    target = rx_next + 8 * SLOT_CLOCKS;
+    retries = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      counted_before = 0;
+      counted_after = 0;
+      target += phase * 18 * SLOT_CLOCKS;
+      for (int delta = 0; delta <= span; delta++) begin
+        while (target - 4 * SLOT_CLOCKS <= cycle + 2)
+          target += 23 * SLOT_CLOCKS;
+
+        // Clip well before the read and at the target
+        clip_plan.push_back('{1, 1, target - 4 * SLOT_CLOCKS});
+        clip_plan.push_back('{1, 0, target});
+        made = clips_made;
+        while (cycle < target + 3 - delta)
+          @(negedge vif.clk);
+        check_status($sformatf("started %0d clocks before a clip", delta));
+        first = last_clip_count;
+        while (cycle < target + 5)
+          @(negedge vif.clk);
+        check_status($sformatf("after the read started %0d clocks before a clip", delta));
+
+        // Try again where the estimate did not allow both clips
+        if (clips_made - made != 2) begin
+          retries++;
+          check(retries <= 10, "too many sweep targets could not clip");
+          if (retries <= 10)
+            delta--;
+          continue;
+        end
+        check(first + last_clip_count == 2 && (first == 1 || first == 2),
+              $sformatf("reads %0d clocks before a clip return %0d and %0d, not 2 in all", delta, first,
+                        last_clip_count));
+        if (first == 2)
+          counted_before++;
+        else
+          counted_after++;
+      end
+      progress($sformatf("clip before the clearing edge in %0d reads, at or after it in %0d", counted_before,
+                         counted_after));
+      check(counted_before > 0 && counted_after > 0, "the sweep did not take the clearing edge across the clip");
+    end
+
+    // Send clipping samples with CANCEL_EN 0, which count nothing
+    a.cancel_en = 0;
+    apply_set(a);
+    check_status("with CANCEL_EN 0");
+    made = clips_made;
+    make_clips(1, 1, 20);
+    check(clips_made - made == 20, $sformatf("%0d clipping samples sent with CANCEL_EN 0, 20 asked for",
+                                             clips_made - made));
+    check_status("after clipping samples with CANCEL_EN 0");
+    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d with CANCEL_EN 0", last_clip_count));
+    progress("no clips counted with CANCEL_EN 0");
+    a.cancel_en = 1;
+    apply_set(a);
+
+    // Send them into the uncancelled strobes after an early strobe
+    check_status("before the early strobe");
+    rx_early = 4;
+    while (!schedule_error)
+      @(posedge vif.clk);
+    made = clips_made;
+    make_clips(1, 1, 20);
+    check(clips_made - made == 20 && bypass_left > 0,
+          "clipping samples did not all fall into the uncancelled strobes");
+    check_status("after clipping samples in the uncancelled strobes");
+    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d after the uncancelled strobes", last_clip_count));
+    while (bypass_left > 0)
+      @(posedge vif.clk);
+    make_clips(0, 1, 1);
+    check_status("after a clip that follows the uncancelled strobes");
+    check(last_clip_count == 1, $sformatf("a clip after the uncancelled strobes counts %0d", last_clip_count));
+    progress("no clips counted in the uncancelled strobes");
+
+    // Assert rst_n alone while clips are counted, then read at once and later
+    check_status("before rst_n");
+    made = clips_made;
+    for (int n = 0; n < 20; n++)
+      clip_plan.push_back('{1, 1, -1});
+    while (clips_made - made < 8)
+      @(posedge vif.clk);
+    wait_cycles(2 * SLOT_CLOCKS);
+    steer_rx = 0;
+    clk_reset(RESET_NS, "while clips are counted");
+    bus_read(ADDR_STATUS, r);
+    check(r.error && r.waits == 1, "STATUS read in the first hclk cycle after rst_n was not an ERROR");
+    wait_cycles(60);
+    check_status("after rst_n");
+    check(last_clip_count == 0, $sformatf("CLIP_COUNT is %0d after rst_n", last_clip_count));
+    progress("rst_n cleared CLIP_COUNT");
+    wait_cycles(20 * SLOT_CLOCKS);
+  endtask
+
   task run_test();
     case (test_name)
       "workload": test_workload();
@@ -2656,6 +2989,7 @@
       "spectrum": test_spectrum();
       "rephase": test_rephase();
       "random": test_random();
+      "clip": test_clip();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
diff -ruN a/tb/tb_reset_check.sv b/tb/tb_reset_check.sv
--- a/tb/tb_reset_check.sv	2026-12-24 15:38:47.521699188 +0000
+++ b/tb/tb_reset_check.sv	2026-12-24 15:38:50.844389364 +0000
@@ -236,9 +236,9 @@
     fork
       begin
         read(ADDR_INFO, data, error);
-        if (error !== 1'b0 || data[31:16] !== 16'hEC01) begin
+        if (error !== 1'b0 || data[31:16] !== 16'hEC02) begin
           errors++;
-          $display("reset-4state: INFO reads 0x%08h, not 0xEC01 in its upper half", data);
+          $display("reset-4state: INFO reads 0x%08h, not 0xEC02 in its upper half", data);
         end
         read(ADDR_CTRL, data, error);
         read(ADDR_COMMIT, data, error);
