diff -ruN a/rtl/ec_regs.sv b/rtl/ec_regs.sv
--- a/rtl/ec_regs.sv	2026-12-24 15:33:59.474918124 +0000
+++ b/rtl/ec_regs.sv	2026-12-24 15:33:59.664180368 +0000
@@ -156,7 +156,7 @@
   always_comb begin
     bus_rdata = '0;
     case (bus_addr)
-      ADDR_INFO:       bus_rdata = {16'hEC01, 8'(LANES), 8'(TAPS)};
+      ADDR_INFO:       bus_rdata = {16'hEC02, 8'(LANES), 8'(TAPS)};  // ECO 1
       ADDR_CTRL:       bus_rdata[2:0] = ctrl;
       ADDR_LOOP_DELAY: bus_rdata[9:0] = loop_delay;
       ADDR_TX_DELAY:   bus_rdata[10:0] = tx_delay;
diff -ruN a/rtl/ec_regs_sync.sv b/rtl/ec_regs_sync.sv
--- a/rtl/ec_regs_sync.sv	2026-12-24 15:33:59.474974579 +0000
+++ b/rtl/ec_regs_sync.sv	2026-12-24 15:33:59.664005360 +0000
@@ -28,6 +28,7 @@
   input  logic        rephase,
   input  logic        miss,
   input  logic        update_done,
+  input  logic        clip,
   output logic [5:0]  readback_index,
   input  logic [31:0] readback_tap,
   output ec_config_t  active,
@@ -387,14 +388,15 @@
   // Count status events
   logic        schedule_error;
   logic [7:0]  miss_count;
+  logic [6:0]  clip_count;
   logic [15:0] update_count;
   logic        status_clear;
   logic        status_enable;
   logic        status_clock;
 
   assign status_clear = read_step[1] && read_target[6];
-  assign status_enable = rephase || miss || update_done || status_clear;
-  assign status_word = {update_count, miss_count, 7'd0, schedule_error};
+  assign status_enable = rephase || miss || update_done || clip || status_clear;
+  assign status_word = {update_count, miss_count, clip_count, schedule_error};
 
   ec_clock_gate u_status_gate (
     .clk     (clk),
@@ -407,6 +409,7 @@
     if (!rst_n) begin
       schedule_error <= 1'b0;
       miss_count <= '0;
+      clip_count <= '0;
       update_count <= '0;
     end else begin
       if (rephase) begin
@@ -421,6 +424,13 @@
         miss_count <= miss_count + 8'd1;
       end
 
+      // ECO 1: clamped residuals, counted after a clear in the same clock
+      if (status_clear) begin
+        clip_count <= {6'd0, clip};
+      end else if (clip && clip_count != 7'h7F) begin
+        clip_count <= clip_count + 7'd1;
+      end
+
       if (update_done) begin
         update_count <= update_count + 16'd1;
       end
diff -ruN a/rtl/ec_residual.sv b/rtl/ec_residual.sv
--- a/rtl/ec_residual.sv	2026-12-24 15:33:59.475085567 +0000
+++ b/rtl/ec_residual.sv	2026-12-24 15:33:59.663436494 +0000
@@ -23,7 +23,10 @@
   // East edge outputs
   output logic [11:0]            res_i,
   output logic [11:0]            res_q,
-  output logic                   res_valid
+  output logic                   res_valid,
+
+  // ECO 1: a residual that the clamp changed leaves in this clock
+  output logic                   clip
 );
 
   localparam int SUM_WIDTH = 36;
@@ -49,6 +52,8 @@
   logic                        crossing_valid;
   logic                        crossing_clk;
   logic                        output_clk;
+  logic                        error_clip;
+  logic                        crossing_clip;
 
   // Round r - ((a + 2^13) >>> 14) and clamp it to 12 bits
   function automatic logic [11:0] cancel(input logic signed [11:0] received,
@@ -66,6 +71,16 @@
     end
   endfunction
 
+  // ECO 1: whether sat12 clamps the difference of cancel()
+  function automatic logic clamps(input logic signed [11:0] received,
+                                  input logic [SUM_WIDTH-1:13] estimate);
+    logic signed [SUM_WIDTH-15:0] scaled;
+    logic signed [SUM_WIDTH-13:0] difference;
+    scaled = estimate[SUM_WIDTH-1:14];
+    difference = (SUM_WIDTH-12)'(received) - (SUM_WIDTH-12)'(scaled) - (SUM_WIDTH-12)'(estimate[13]);
+    return difference > 2047 || difference < -2048;
+  endfunction
+
   // Add the lane sums
   always_comb begin
     total_i = '0;
@@ -128,6 +143,7 @@
     received_i <= rx_sample_i;
     received_q <= rx_sample_q;
     error_bypass <= bypass;
+    error_clip <= clamps(rx_sample_i, estimate_i) || clamps(rx_sample_q, estimate_q);
   end
 
   // Pass the received sample in stage 3 when uncancelled. cancel_en is
@@ -148,8 +164,12 @@
       crossing_i <= error_i;
       crossing_q <= error_q;
     end
+    crossing_clip <= error_clip && !error_bypass && cancel_en;
   end
 
+  // ECO 1: count a clamped residual in the clock at which it leaves
+  assign clip = crossing_valid && crossing_clip;
+
   // Load the east output registers
   ec_clock_gate u_output_gate (
     .clk     (clk),
diff -ruN a/rtl/echo_canceller.sv b/rtl/echo_canceller.sv
--- a/rtl/echo_canceller.sv	2026-12-24 15:33:59.475492710 +0000
+++ b/rtl/echo_canceller.sv	2026-12-24 15:34:03.796640406 +0000
@@ -136,6 +136,7 @@
   logic [31:0] xf_tap_data;
   logic        miss;
   logic        update_done;
+  logic        clip;         // ECO 1
 
   // Bus
   logic        bus_write;
@@ -252,7 +253,8 @@
     .cancel_en    (active.cancel_en),
     .res_i        (res_i),
     .res_q        (res_q),
-    .res_valid    (res_valid)
+    .res_valid    (res_valid),
+    .clip         (clip)
   );
 
   // Pilot path
@@ -442,6 +444,7 @@
     .rephase        (rephase),
     .miss           (miss),
     .update_done    (update_done),
+    .clip           (clip),
     .readback_index (readback_index),
     .readback_tap   (readback_tap),
     .active         (active),
