--- a/tb/tb_echo_canceller.sv
+++ b/tb/tb_echo_canceller.sv
@@ -211,6 +211,10 @@
   longint tx_next = NEVER;
   longint rx_extra[$];
   longint tx_extra[$];
+
+  // Restart of the transmitted strobes this many clocks after the request
+  // of the next clk-domain read, 0 for none
+  int     tx_after_request = 0;
   longint rx_count = 0;
   longint tx_count_phys = 0;
   int     signal_amplitude = 400;
@@ -269,6 +273,8 @@
   bit     rx_started = 0;
   bit     pairing_open = 1;
   longint last_rx_cycle = 0;
+  bit     tx_started = 0;
+  longint last_tx_cycle = 0;
   longint strobe_index = 0;
   longint pair_base = -1;
   longint pair_step = 0;
@@ -317,6 +323,13 @@
   longint last_status_request = 0;
   int     last_clearing_edge = 0;
 
+  // Off-schedule strobes by the clk edge that sets SCHEDULE_ERROR, and the
+  // range of the bit that the last STATUS read left
+  longint schedule_sets[$];
+  bit     schedule_left_low = 0;
+  bit     schedule_left_high = 0;
+  int     last_schedule_error = 0;
+
   // Received samples steered against the estimate, each clip at the next
   // strobe that can make it or at one given strobe
   typedef struct {
@@ -577,6 +590,10 @@
     update_dropped.delete();
     misses = 0;
     schedule_error = 0;
+    schedule_sets.delete();
+    schedule_left_low = 0;
+    schedule_left_high = 0;
+    tx_started = 0;
     clips.delete();
     clips_low = 0;
     clips_high = 0;
@@ -820,7 +837,7 @@
     check_pilot_ready();
     if (cycle >= release_cycle + 2) begin
       if (vif.tx_valid)
-        model.push_tx(signed12(vif.tx_i), signed12(vif.tx_q));
+        accept_tx();
       if (vif.pil_valid && vif.pil_ready)
         accept_pilot();
       if (vif.rx_valid)
@@ -1086,6 +1103,20 @@
     suppression_samples = 0;
   endtask
 
+  // The bit is set at the clk edge after the strobe
+  function void note_schedule_error();
+    schedule_error = 1;
+    schedule_sets.push_back(cycle + 1);
+  endfunction
+
+  task accept_tx();
+    model.push_tx(signed12(vif.tx_i), signed12(vif.tx_q));
+    if (tx_started && cycle - last_tx_cycle != SLOT_CLOCKS)
+      note_schedule_error();
+    tx_started = 1;
+    last_tx_cycle = cycle;
+  endtask
+
   task accept_rx();
     expect_t x;
     cplx_t   r;
@@ -1101,7 +1132,7 @@
       strobe_index++;
       if (cycle - last_rx_cycle != SLOT_CLOCKS) begin
         fix = 1;
-        schedule_error = 1;
+        note_schedule_error();
       end
     end
     rx_started = 1;
@@ -1347,8 +1378,13 @@
 
       // Note the clk cycle at the hclk edge that sends a clk-domain read
       @(posedge vif.hclk);
-      if (r.waits == 1)
+      if (r.waits == 1) begin
         r.request_cycle = cycle;
+        if (tx_after_request > 0) begin
+          tx_next = cycle + tx_after_request;
+          tx_after_request = 0;
+        end
+      end
       @(negedge vif.hclk);
     end
     r.error = vif.hresp === 1'b1;
@@ -1392,7 +1428,7 @@
     ahb_result_t r;
     logic [11:0] addr;
     bus_read(ADDR_INFO, r);
-    check(!r.error && r.data == {16'hEC02, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
+    check(!r.error && r.data == {16'hEC03, 8'(LANES), 8'(TAPS)}, $sformatf("INFO reads %08h %s", r.data, when));
     for (int a = 1; a <= 7; a++) begin
       addr = 12'(4 * a);
       bus_read(addr, r);
@@ -1502,25 +1538,86 @@
         high++;
     end
     check(!r.error, $sformatf("STATUS read ended with ERROR %s", when));
-    check(r.data[0] == schedule_error, $sformatf("STATUS.RX_SCHEDULE_ERROR is %0d, expected %0d %s",
-                                                 r.data[0], schedule_error, when));
     check(r.data[15:8] == 8'(misses), $sformatf("STATUS.MISS_COUNT is %0d, expected %0d %s",
                                                 r.data[15:8], misses, when));
     check(r.data[31:16] >= 16'(low) && r.data[31:16] <= 16'(high),
           $sformatf("STATUS.UPDATE_COUNT is %0d, expected %0d..%0d %s", r.data[31:16], low, high, when));
-    schedule_error = 0;
     misses = 0;
     last_clip_count = int'(r.data[7:1]);
+    last_schedule_error = int'(r.data[0]);
     last_status_request = r.request_cycle;
     last_clearing_edge = 0;
     if (!r.error && !r.lost) begin
-      // Wait until the clips up to the fifth edge are known
+      // Wait until the clips and schedule errors up to the sixth edge are known
       while (cycle < r.request_cycle + 6)
         @(negedge vif.clk);
       check_clip_count(r.request_cycle, last_clip_count, when);
+      check_schedule_error(r.request_cycle, last_schedule_error, when);
     end
   endtask
 
+  // Check SCHEDULE_ERROR for a clear at the fifth or the sixth clk edge
+  // after the request, or at the one that CLIP_COUNT showed. The read
+  // returns the bit as it stood before that edge, and a set at the edge
+  // itself wins over the clear, so it is left for the next read.
+  function void check_schedule_error(longint request, int value, string when);
+    bit    earlier;
+    bit    later;
+    bit    possible[2];
+    bit    left_low;
+    bit    left_high;
+    bit    fits;
+    string expected;
+
+    possible = '{0, 0};
+    left_low = 1;
+    left_high = 0;
+    fits = 0;
+    for (int clearing = 5; clearing <= 6; clearing++) begin
+      if (last_clearing_edge != 0 && clearing != last_clearing_edge)
+        continue;
+
+      // Sort the sets into those before the clearing edge and those at or after it
+      earlier = 0;
+      later = 0;
+      foreach (schedule_sets[n])
+        if (schedule_sets[n] < request + clearing)
+          earlier = 1;
+        else
+          later = 1;
+
+      // Keep what each edge leaves where it explains the value read
+      for (int carried = schedule_left_low; carried <= schedule_left_high; carried++) begin
+        possible[carried | earlier] = 1;
+        if ((carried | earlier) == value) begin
+          fits = 1;
+          if (later < left_low)
+            left_low = later;
+          if (later > left_high)
+            left_high = later;
+        end
+      end
+    end
+    if (possible[0] && possible[1])
+      expected = "0 or 1";
+    else if (possible[1])
+      expected = "1";
+    else
+      expected = "0";
+    check(fits, $sformatf("STATUS.SCHEDULE_ERROR is %0d, expected %s %s", value, expected, when));
+
+    // Carry the sets that the read left
+    schedule_sets.delete();
+    if (fits) begin
+      schedule_left_low = left_low;
+      schedule_left_high = left_high;
+    end else begin
+      schedule_left_low = 0;
+      schedule_left_high = 1;
+    end
+    schedule_error = schedule_left_high;
+  endfunction
+
   // Check CLIP_COUNT against the clips loaded before the clearing edge. It
   // is the fifth clk edge after the hclk edge that sends the request, or the
   // sixth when the request's synchronizer settles late, so a clip loaded at
@@ -3070,6 +3167,187 @@
     check(live, "no tap set in use before 1,000 samples were written");
   endtask
 
+  // Move the next transmitted strobe by shift clocks. The driver takes the
+  // strobe for clock cycle + 1 at the next falling edge, so the moved one
+  // must not lie before it.
+  task shift_tx(int shift);
+    forever begin
+      @(posedge vif.clk);
+      #1.0;
+      if (tx_next + shift > cycle)
+        break;
+    end
+    tx_next += shift;
+  endtask
+
+  function string clocks(int count);
+    if (count == 1)
+      return "1 clock";
+    return $sformatf("%0d clocks", count);
+  endfunction
+
+  // Read STATUS twice, and return both values of SCHEDULE_ERROR
+  task read_twice(string when, output int first, output int second);
+    check_status(when);
+    first = last_schedule_error;
+    check_status({when, ", on the second read"});
+    second = last_schedule_error;
+  endtask
+
+  task test_tx_schedule();
+    ec_config_t a;
+    int first;
+    int second;
+    int on_edge;
+    int shifts[$];
+    int gaps[$];
+    longint target;
+    budget_cycles = 150000;
+    default_echo();
+
+    // Take a long loop delay. The restarts below drop transmitted samples,
+    // so the pairing leads the transmitted count until the next rephasing
+    // strobe, and every history read must still find a written word.
+    channel.coupling_delay = 150;
+    channel.modulator_delay = 20;
+    short_symbols(540);
+    a = make_set(1, 1, 150, 20, 2, 0);
+    bring_up(a, 5, 540, 60);
+    check_registers("in the transmit schedule run");
+
+    // Both streams on schedule while the echo converges
+    for (int n = 0; n < 7; n++) begin
+      wait_symbols(1);
+      check_status("with both streams on schedule");
+      check(last_schedule_error == 0, "SCHEDULE_ERROR set with both streams on schedule");
+    end
+    expect_suppression(12.0, "with both streams on schedule");
+    progress($sformatf("no schedule error in %0d clocks on schedule", cycle - release_cycle));
+
+    // First transmitted strobe after rst_n from 4 clocks before the first
+    // received one to 8 after it, then 40 samples and 5 clocks after it
+    restart_after = 30;
+    for (int phase = -4; phase <= SLOT_CLOCKS; phase++) begin
+      string start;
+      if (phase < 0)
+        start = {clocks(-phase), " before the received one"};
+      else if (phase < SLOT_CLOCKS)
+        start = {clocks(phase), " after the received one"};
+      else
+        start = "40 samples after the received one";
+
+      // Assert rst_n away from the clk edges, which the hclk edges of the reads lie close to
+      @(negedge vif.clk);
+      clk_reset(RESET_NS, {"with the first transmitted strobe ", start});
+      rx_next += 4;
+      tx_next = phase < SLOT_CLOCKS ? rx_next + phase : rx_next + 40 * SLOT_CLOCKS + 5;
+      after_clk_reset();
+      if (phase < SLOT_CLOCKS)
+        check(last_schedule_error == 0, {"the first transmitted strobe after rst_n, ", start, ", set SCHEDULE_ERROR"});
+      else
+        wait_cycles(40 * SLOT_CLOCKS);
+      wait_cycles(20 * SLOT_CLOCKS);
+      check_status({"with the first transmitted strobe after rst_n ", start});
+      check(last_schedule_error == 0, {"SCHEDULE_ERROR set after rst_n with the first transmitted strobe ", start});
+    end
+    wait_symbols(2);
+    check_status("after the rst_n sweep");
+    stop_symbols();
+    wait_cycles(10 * SLOT_CLOCKS);
+
+    // One transmitted strobe early or late, the schedule kept from it. The
+    // strobe that the one-clock gap follows must not fall in the history
+    // read, two clocks after the received strobe, since the block then
+    // writes only the second strobe's sample. The transmit phase 5 from the
+    // last rst_n keeps it off that clock.
+    shifts = '{-1, 1, -8, 8, -4, 4};
+    foreach (shifts[n]) begin
+      string moved;
+      if (shifts[n] < 0)
+        moved = {clocks(-shifts[n]), " early"};
+      else
+        moved = {clocks(shifts[n]), " late"};
+      progress({"transmitted strobe ", moved});
+      shift_tx(shifts[n]);
+      wait_cycles(4 * SLOT_CLOCKS);
+      read_twice({"after a transmitted strobe ", moved}, first, second);
+      check(first == 1, {"a transmitted strobe ", moved, " did not set SCHEDULE_ERROR"});
+      check(second == 0, {"SCHEDULE_ERROR not cleared by the read after a transmitted strobe ", moved});
+    end
+
+    // Transmitted strobes stopped, then restarted
+    gaps = '{18, 25, 144};
+    foreach (gaps[n]) begin
+      string restart;
+      restart = $sformatf("transmitted strobes restarted %0d clocks after the last one", gaps[n]);
+      progress(restart);
+      shift_tx(gaps[n] - SLOT_CLOCKS);
+      wait_cycles(gaps[n] + 4 * SLOT_CLOCKS);
+      read_twice({"after ", restart}, first, second);
+      check(first == 1, {restart, " did not set SCHEDULE_ERROR"});
+      check(second == 0, "SCHEDULE_ERROR not cleared by the read after the restart");
+    end
+
+    // Received and transmitted strobes off schedule in one clock, which also
+    // fixes the pairing again after the dropped transmitted samples
+    forever begin
+      @(posedge vif.clk);
+      #1.0;
+      if (rx_next - cycle >= 6)
+        break;
+    end
+    target = rx_next - 4;
+    if (target == tx_next)
+      target++;
+    rx_next = target;
+    tx_next = target;
+    progress("received and transmitted strobes off schedule in one clock");
+    while (cycle <= target)
+      @(posedge vif.clk);
+    #1.0;
+    check(last_rx_cycle == target && last_tx_cycle == target, "the bench did not place both strobes in one clock");
+    wait_cycles(4 * SLOT_CLOCKS);
+    read_twice("after received and transmitted strobes off schedule in one clock", first, second);
+    check(first == 1, "received and transmitted strobes off schedule in one clock did not set SCHEDULE_ERROR");
+    check(second == 0, "SCHEDULE_ERROR not cleared by the read after both strobes");
+
+    // Restart the transmitted strobes so that the bit is set at each clk edge
+    // from the third to the eighth after a read's request. The fifth is the
+    // clearing edge, and a set there must survive for the next read.
+    on_edge = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int gap = 3; gap <= 8; gap++) begin
+        @(posedge vif.clk);
+        #1.0;
+        tx_next = NEVER;
+
+        // Start the reads of the second pass at other hclk phases
+        wait_cycles(SLOT_CLOCKS + pass * 5);
+        tx_after_request = gap - 1;
+        check_status($sformatf("with a transmitted error %0d clocks after the request", gap));
+        first = last_schedule_error;
+        check(tx_after_request == 0, "the STATUS read did not restart the transmitted strobes");
+        check_status($sformatf("after a transmitted error %0d clocks after the request", gap));
+        second = last_schedule_error;
+        check(first + second == 1,
+              $sformatf("reads around a transmitted error %0d clk edges after the request return %0d and %0d",
+                        gap, first, second));
+        if (gap == 5 && first == 0) begin
+          on_edge++;
+          check(second == 1, "a transmitted error at the clearing edge of a read was lost");
+        end
+        progress($sformatf("transmitted error %0d clk edges after the request: reads %0d, then %0d", gap, first,
+                           second));
+      end
+    end
+    check(on_edge > 0, "no transmitted error fell on the clearing edge of a read");
+
+    // On schedule again
+    wait_cycles(40 * SLOT_CLOCKS);
+    check_status("at the end of the transmit schedule run");
+    check(last_schedule_error == 0, "SCHEDULE_ERROR set at the end, with both streams on schedule");
+  endtask
+
   task run_test();
     case (test_name)
       "workload": test_workload();
@@ -3086,6 +3364,7 @@
       "random": test_random();
       "clip": test_clip();
       "history_stall": test_history_stall();
+      "tx_schedule": test_tx_schedule();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
--- a/tb/tb_reset_check.sv
+++ b/tb/tb_reset_check.sv
@@ -236,9 +236,9 @@
     fork
       begin
         read(ADDR_INFO, data, error);
-        if (error !== 1'b0 || data[31:16] !== 16'hEC02) begin
+        if (error !== 1'b0 || data[31:16] !== 16'hEC03) begin
           errors++;
-          $display("reset-4state: INFO reads 0x%08h, not 0xEC02 in its upper half", data);
+          $display("reset-4state: INFO reads 0x%08h, not 0xEC03 in its upper half", data);
         end
         read(ADDR_CTRL, data, error);
         read(ADDR_COMMIT, data, error);
