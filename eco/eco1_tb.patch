diff -ruN a/tb/ec_model_pkg.sv b/tb/ec_model_pkg.sv
--- a/tb/ec_model_pkg.sv	2026-12-24 16:34:21.462503675 +0000
+++ b/tb/ec_model_pkg.sv	2026-12-24 16:34:21.478694205 +0000
@@ -27,6 +27,7 @@
     int         tx_count;
 
     local cplx_t samples[HISTORY_DEPTH];
+    local bit    read_unwritten[HISTORY_DEPTH];
     local int    cos_table[BINS];
     local int    sin_table[BINS];
 
@@ -68,6 +69,7 @@
       cfg.window = 7'(TAPS);
       tx_count = 0;
       foreach (samples[index]) samples[index] = '{0, 0};
+      foreach (read_unwritten[index]) read_unwritten[index] = 0;
       clear_sets();
       foreach (group_taps[group, tap]) group_taps[group][tap] = '{0, 0};
       foreach (class_taps[cls, tap]) class_taps[cls][tap] = '{0, 0};
@@ -101,8 +103,14 @@
       tx_count++;
     endfunction
 
+    // Note a sample that the history read before its write, which reads zero
+    function void mark_unwritten(int m);
+      read_unwritten[m % HISTORY_DEPTH] = 1;
+    endfunction
+
     function cplx_t history(int m);
       if (m < 0) return '{0, 0};
+      if (read_unwritten[m % HISTORY_DEPTH]) return '{0, 0};
       if (m >= tx_count || m < tx_count - HISTORY_DEPTH) begin
         $error("ec_model: history sample %0d asked with %0d samples pushed", m, tx_count);
         return '{0, 0};
@@ -138,13 +146,23 @@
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
--- a/tb/tb_echo_canceller.sv	2026-12-24 16:34:21.462740429 +0000
+++ b/tb/tb_echo_canceller.sv	2026-12-24 16:34:24.166702508 +0000
@@ -304,6 +304,30 @@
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
+  longint last_status_request = 0;
+  int     last_clearing_edge = 0;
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
@@ -332,6 +356,8 @@
     int     candidate_q;
     int     base_i;
     int     base_q;
+    bit     clip;
+    bit     alt_clip;
   } expect_t;
   expect_t expected[$];
 
@@ -371,6 +397,7 @@
     int          waits;
     real         start_ns;
     real         end_ns;
+    longint      request_cycle;
   } ahb_result_t;
 
   //--------------------------------------------------------------------------
@@ -550,6 +577,10 @@
     update_dropped.delete();
     misses = 0;
     schedule_error = 0;
+    clips.delete();
+    clips_low = 0;
+    clips_high = 0;
+    clip_plan.delete();
     candidate_valid = 0;
     cancel_open = 0;
     pending_valid = 0;
@@ -677,6 +708,8 @@
       resid_q[rx_count % RING] = 0;
       vif.rx_i = 12'(sat12(main_i + rx_echo_i[rx_count % RING]));
       vif.rx_q = 12'(sat12(main_q + rx_echo_q[rx_count % RING]));
+      if (steer_rx)
+        steer_sample(e);
       current_rx = rx_count;
       if (boundaries_on && rx_count == next_boundary_rx) begin
         vif.pil_symbol_start = 1;
@@ -693,6 +726,48 @@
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
@@ -1040,6 +1115,12 @@
     m = pair_base + pair_step;
     pair_step++;
 
+    // Mark the sample that the history reads for strobe m + 2 before its write. Words
+    // read unwritten give zero only in the first 1,024 writes after rst_n, and a
+    // transmitted sample is taken as late when it comes 2 to 8 clocks after rx_valid.
+    if (m + 2 - model.delay_in_use() >= longint'(model.tx_count) && model.tx_count < 1024)
+      model.mark_unwritten(int'(m + 2 - model.delay_in_use()));
+
     if (action_valid && strobe_index == action_index)
       apply_boundary();
     if (vif.pil_symbol_start)
@@ -1057,6 +1138,7 @@
     r = model.residual(signed12(vif.rx_i), signed12(vif.rx_q), int'(m), bypass);
     x.value_i = r.i;
     x.value_q = r.q;
+    x.clip = model.clip_i || model.clip_q;
     if (cancel_open) begin
       saved_cancel = model.cfg.cancel_en;
       model.cfg.cancel_en = cancel_new;
@@ -1065,6 +1147,7 @@
       x.has_alt = 1;
       x.alt_i = r.i;
       x.alt_q = r.q;
+      x.alt_clip = model.clip_i || model.clip_q;
     end
     if (candidate_valid) begin
       saved = model.active;
@@ -1152,6 +1235,13 @@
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
@@ -1254,6 +1344,11 @@
         r.lost = 1;
         return;
       end
+
+      // Note the clk cycle at the hclk edge that sends a clk-domain read
+      @(posedge vif.hclk);
+      if (r.waits == 1)
+        r.request_cycle = cycle;
       @(negedge vif.hclk);
     end
     r.error = vif.hresp === 1'b1;
@@ -1297,7 +1392,7 @@
     ahb_result_t r;
     logic [11:0] addr;
     bus_read(ADDR_INFO, r);
-    check(!r.error && r.data == {16'hEC01, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
+    check(!r.error && r.data == {16'hEC02, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
     for (int a = 1; a <= 7; a++) begin
       addr = 12'(4 * a);
       bus_read(addr, r);
@@ -1415,8 +1510,92 @@
           $sformatf("STATUS.UPDATE_COUNT is %0d, expected %0d..%0d %s", r.data[31:16], low, high, when));
     schedule_error = 0;
     misses = 0;
+    last_clip_count = int'(r.data[7:1]);
+    last_status_request = r.request_cycle;
+    last_clearing_edge = 0;
+    if (!r.error && !r.lost) begin
+      // Wait until the clips up to the fifth edge are known
+      while (cycle < r.request_cycle + 6)
+        @(negedge vif.clk);
+      check_clip_count(r.request_cycle, last_clip_count, when);
+    end
   endtask
 
+  // Check CLIP_COUNT against the clips loaded before the clearing edge. It
+  // is the fifth clk edge after the hclk edge that sends the request, or the
+  // sixth when the request's synchronizer settles late, so a clip loaded at
+  // the fifth edge may count on either side.
+  function void check_clip_count(longint request, int count, string when);
+    int    before_low;
+    int    before_high;
+    int    edge_low;
+    int    edge_high;
+    int    fifth_low;
+    int    fifth_high;
+    int    sixth_low;
+    int    sixth_high;
+    int    total_low;
+    int    total_high;
+    bit    fifth;
+    bit    sixth;
+    string expected;
+
+    // Sort the clips into those before the fifth edge and those at it
+    before_low = 0;
+    before_high = 0;
+    edge_low = 0;
+    edge_high = 0;
+    while (clips.size() > 0 && clips[0].loaded <= request + 5) begin
+      if (clips[0].loaded < request + 5) begin
+        before_low += int'(clips[0].sure);
+        before_high++;
+      end else begin
+        edge_low += int'(clips[0].sure);
+        edge_high++;
+      end
+      void'(clips.pop_front());
+    end
+
+    // Compare the saturated count for either edge
+    fifth_low = saturated(clips_low + before_low);
+    fifth_high = saturated(clips_high + before_high);
+    sixth_low = saturated(clips_low + before_low + edge_low);
+    sixth_high = saturated(clips_high + before_high + edge_high);
+    fifth = count >= fifth_low && count <= fifth_high;
+    sixth = count >= sixth_low && count <= sixth_high;
+    expected = count_range(fifth_low, fifth_high);
+    if (sixth_low != fifth_low || sixth_high != fifth_high)
+      expected = {expected, " or ", count_range(sixth_low, sixth_high)};
+    check(fifth || sixth, $sformatf("STATUS.CLIP_COUNT is %0d, expected %s %s", count, expected, when));
+    if (fifth != sixth)
+      last_clearing_edge = fifth ? 5 : 6;
+
+    // Keep the clips that the read left for the next one. Below saturation
+    // the read gives exactly how many came before its clearing edge.
+    total_low = clips_low + before_low + edge_low;
+    total_high = clips_high + before_high + edge_high;
+    clips_low = fifth && !sixth ? edge_low : 0;
+    clips_high = sixth && !fifth ? 0 : edge_high;
+    if (count < 127 && (fifth || sixth)) begin
+      if (total_low - count > clips_low)
+        clips_low = total_low - count;
+      if (total_high - count < clips_high)
+        clips_high = total_high - count;
+    end
+    if (clips_high < clips_low) begin
+      clips_low = 0;
+      clips_high = edge_high;
+    end
+  endfunction
+
+  function int saturated(int count);
+    return count > 127 ? 127 : count;
+  endfunction
+
+  function string count_range(int low, int high);
+    return low == high ? $sformatf("%0d", low) : $sformatf("%0d..%0d", low, high);
+  endfunction
+
   //--------------------------------------------------------------------------
   // Sequences
 
@@ -2642,6 +2821,255 @@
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
+    int offset;
+    int edge_taken;
+    int cleared_after;
+    int cleared_by;
+    int fifth_edges;
+    int sixth_edges;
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
+    cleared_after = -1;
+    cleared_by = 100;
+    fifth_edges = 0;
+    sixth_edges = 0;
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
+        offset = int'(target + 3 - last_status_request);
+        edge_taken = last_clearing_edge;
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
+        if (first == 2) begin
+          counted_before++;
+          if (offset > cleared_after)
+            cleared_after = offset;
+        end else begin
+          counted_after++;
+          if (offset < cleared_by)
+            cleared_by = offset;
+        end
+        if (edge_taken == 5)
+          fifth_edges++;
+        if (edge_taken == 6)
+          sixth_edges++;
+      end
+      progress($sformatf("clip before the clearing edge in %0d reads, at or after it in %0d", counted_before,
+                         counted_after));
+      check(counted_before > 0 && counted_after > 0, "the sweep did not take the clearing edge across the clip");
+    end
+
+    // Place the clearing edge from both sweeps. A late synchronizer cannot
+    // explain the sixth edge at every hclk phase, so some read with its clip
+    // at the fifth edge must have counted it after the clear.
+    progress($sformatf("reads clear CLIP_COUNT after clk edge %0d and by edge %0d from their request", cleared_after,
+                       cleared_by));
+    progress($sformatf("reads with a clip at the fifth edge cleared there in %0d, at the sixth in %0d", fifth_edges,
+                       sixth_edges));
+    check(cleared_by == cleared_after + 1, "the sweeps did not place a clip at both sides of the clearing edge");
+    check(fifth_edges > 0, "no read of the sweeps cleared CLIP_COUNT at the fifth clk edge after its request");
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
+  // Transmitted samples that fall behind the history reads
+  task test_history_stall();
+    ec_config_t a;
+    bit live;
+    budget_cycles = 60000;
+    default_echo();
+    channel.coupling_delay = 200;
+    channel.modulator_delay = 20;
+    short_symbols(500);
+    burst_first = 20;
+    restart_after = 1;
+    a = make_set(1, 1, 200, 20, 2, 0);
+    bring_up(a, 3, 500, 60);
+
+    // Fill every history word, then restart the written count
+    while (model.tx_count < 1100)
+      @(posedge vif.clk);
+    clk_reset(RESET_NS, "with every history word written");
+    after_clk_reset();
+    while (model.cfg != a)
+      @(posedge vif.clk);
+    wait_cycles(20 * SLOT_CLOCKS);
+
+    // Drop D - 1 transmitted samples, so that every read finds its word unwritten
+    progress($sformatf("dropping %0d transmitted samples at %0d written", model.delay_in_use() - 1, model.tx_count));
+    tx_next += longint'(model.delay_in_use() - 1) * SLOT_CLOCKS;
+
+    // Run with the first tap set until the written count nears 1,024
+    live = 0;
+    while (model.tx_count < 1000) begin
+      @(posedge vif.clk);
+      if (!live) begin
+        foreach (model.active[t])
+          if (model.active[t].i != 0 || model.active[t].q != 0)
+            live = 1;
+        if (live)
+          progress($sformatf("first tap set in use at %0d written", model.tx_count));
+      end
+    end
+    check(live, "no tap set in use before 1,000 samples were written");
+  endtask
+
   task run_test();
     case (test_name)
       "workload": test_workload();
@@ -2656,6 +3084,8 @@
       "spectrum": test_spectrum();
       "rephase": test_rephase();
       "random": test_random();
+      "clip": test_clip();
+      "history_stall": test_history_stall();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
@@ -2855,5 +3285,37 @@
       end
     end
   end
+
+  // Log the STATUS and INFO reads
+  // With +residual_log, every read of STATUS or INFO that completes also
+  // prints one line: the residual cycle count at the hclk edge that ends its
+  // data phase, the address, hresp and hrdata. The response is taken at the
+  // falling hclk edge before that one, where it has settled. A transfer that
+  // hresetn cuts prints nothing.
+  logic [11:0] read_address;
+  bit          read_open = 0;
+  bit          response_ready = 0;
+  bit          response_error = 0;
+  logic [31:0] response_data;
+
+  always @(negedge bus.hclk) begin
+    response_ready = bus.hready === 1'b1;
+    response_error = bus.hresp === 1'b1;
+    response_data = bus.hrdata;
+  end
+
+  always @(posedge bus.hclk) begin
+    if (residual_log) begin
+      if (bus.hresetn_pin !== 1'b1) begin
+        read_open = 0;
+      end else if (response_ready) begin
+        if (read_open)
+          $display("REGREAD %0d %h %b %h", residual_cycle, read_address, response_error, response_data);
+        read_open = bus.hsel_pin === 1'b1 && bus.htrans_pin[1] === 1'b1 && bus.hwrite_pin === 1'b0 &&
+                    (bus.haddr_pin === 12'h000 || bus.haddr_pin === 12'h024);
+        read_address = bus.haddr_pin;
+      end
+    end
+  end
 
 endmodule
diff -ruN a/tb/tb_reset_check.sv b/tb/tb_reset_check.sv
--- a/tb/tb_reset_check.sv	2026-12-24 16:34:21.462879549 +0000
+++ b/tb/tb_reset_check.sv	2026-12-24 16:34:21.471540398 +0000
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
