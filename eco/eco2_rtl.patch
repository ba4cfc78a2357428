--- a/rtl/echo_canceller.sv
+++ b/rtl/echo_canceller.sv
@@ -65,6 +65,7 @@
   logic        tx_strobe;
   logic        boundary;
   logic        rephase;
+  logic        tx_rephase;
   logic        pair_start;
   logic        swap_point;
   logic [10:0] pair_count;
@@ -177,6 +178,7 @@
     .tx_strobe        (tx_strobe),
     .boundary         (boundary),
     .rephase          (rephase),
+    .tx_rephase       (tx_rephase),
     .pair_start       (pair_start),
     .swap_point       (swap_point),
     .pair_count       (pair_count),
@@ -442,6 +444,7 @@
     .boundary       (boundary),
     .swap_point     (swap_point),
     .rephase        (rephase),
+    .tx_rephase     (tx_rephase),
     .miss           (miss),
     .update_done    (update_done),
     .clip           (clip),
--- a/rtl/ec_sample_in.sv
+++ b/rtl/ec_sample_in.sv
@@ -27,6 +27,7 @@
   // Strobe events
   output logic        boundary,
   output logic        rephase,
+  output logic        tx_rephase,
   output logic        pair_start,
   output logic        swap_point,
 
@@ -61,6 +62,8 @@
   logic [10:0] tx_count;
   logic       tx_clk;
   logic       pair_clk;
+  logic [3:0] tx_gap;
+  logic       tx_gap_hold;
 
   // Count with a sticky wrap bit above ten bits of sample number
   function automatic logic [10:0] advance(input logic [10:0] count);
@@ -93,6 +96,23 @@
   assign off_schedule = rx_strobe & ~on_schedule;
   assign rephase = off_schedule & started;
 
+  // ECO 2: check the transmitted schedule. tx_gap counts the clocks since
+  // the previous accepted tx_valid strobe, 1 in the clock after it. It is 0
+  // until the first strobe after rst_n, which is exempt, and holds from 10
+  // on, where every strobe is late.
+  assign tx_gap_hold = (tx_gap == 4'd0) | (tx_gap[3] & tx_gap[1]);
+  assign tx_rephase = tx_strobe & (tx_gap != 4'd0) & (tx_gap != 4'd9);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tx_gap <= 4'd0;
+    end else if (tx_strobe) begin
+      tx_gap <= 4'd1;
+    end else if (!tx_gap_hold) begin
+      tx_gap <= tx_gap + 4'd1;
+    end
+  end
+
   // Fix the pairing again at every strobe until a transmitted sample has
   // come, since a count fixed before the first one would lead for good
   assign tx_seen = tx_strobe ? advance(tx_count) : tx_count;
--- a/rtl/ec_regs_sync.sv
+++ b/rtl/ec_regs_sync.sv
@@ -26,6 +26,7 @@
   input  logic        boundary,
   input  logic        swap_point,
   input  logic        rephase,
+  input  logic        tx_rephase,
   input  logic        miss,
   input  logic        update_done,
   input  logic        clip,
@@ -395,7 +396,7 @@
   logic        status_clock;
 
   assign status_clear = read_step[1] && read_target[6];
-  assign status_enable = rephase || miss || update_done || clip || status_clear;
+  assign status_enable = rephase || tx_rephase || miss || update_done || clip || status_clear;
   assign status_word = {update_count, miss_count, clip_count, schedule_error};
 
   ec_clock_gate u_status_gate (
@@ -412,7 +413,8 @@
       clip_count <= '0;
       update_count <= '0;
     end else begin
-      if (rephase) begin
+      // ECO 2: off-schedule strobes of either stream
+      if (rephase || tx_rephase) begin
         schedule_error <= 1'b1;
       end else if (status_clear) begin
         schedule_error <= 1'b0;
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -156,7 +156,7 @@
   always_comb begin
     bus_rdata = '0;
     case (bus_addr)
-      ADDR_INFO:       bus_rdata = {16'hEC02, 8'(LANES), 8'(TAPS)};  // ECO 1
+      ADDR_INFO:       bus_rdata = {16'hEC03, 8'(LANES), 8'(TAPS)};  // ECO 2
       ADDR_CTRL:       bus_rdata[2:0] = ctrl;
       ADDR_LOOP_DELAY: bus_rdata[9:0] = loop_delay;
       ADDR_TX_DELAY:   bus_rdata[10:0] = tx_delay;
