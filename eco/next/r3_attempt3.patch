Finding R3, attempt 3: the amplitude register follows the mean of the last
64 inner symbols; for the next base revision

--- a/rtl/dc_power_estimator.sv
+++ b/rtl/dc_power_estimator.sv
@@ -36,6 +36,8 @@
   localparam int NUMER_W   = AMP_W + 15;
   localparam int REM_W     = DIVISOR_W + 8;
   localparam int LOAD_W    = 5;
+  localparam int WINDOW_W  = 6;
+  localparam int SPAN_W    = INTERP_W + WINDOW_W + 2;
 
   localparam logic [LOAD_W-1:0] LOAD_LAST = 5'd25;   // weight loads 26 edges after the block end
 
@@ -70,6 +72,7 @@
   logic signed [INTERP_W-1:0]  pick_y        [2];
   logic                        pick_positive [2];
   logic                        pick_end      [2];
+  logic                        pick_mark     [2];
   logic [LANES-1:0]            inner;
   logic [BLOCK_W-1:0]          count;
   logic [BLOCK_W-1:0]          count_next;
@@ -96,13 +99,16 @@
       end
     end
 
-    count_next  = count;
-    pick_end[0] = 1'b0;
-    pick_end[1] = 1'b0;
+    count_next   = count;
+    pick_end[0]  = 1'b0;
+    pick_end[1]  = 1'b0;
+    pick_mark[0] = 1'b0;
+    pick_mark[1] = 1'b0;
     for (int s = 0; s < 2; s++) begin
       if (pick_valid[s]) begin
-        pick_end[s] = &count_next;
-        count_next  = count_next + 1'b1;
+        pick_end[s]  = &count_next;
+        pick_mark[s] = &count_next[WINDOW_W-1:0];
+        count_next   = count_next + 1'b1;
       end
     end
     block_end = pick_end[0] || pick_end[1];
@@ -113,6 +119,7 @@
   logic                        s0_positive [2];
   logic signed [PROD_W-1:0]    s0_prod     [2];
   logic                        s0_end      [2];
+  logic                        s0_mark     [2];
   logic                        s0_weigh;
   logic [3:0]                  s0_wshift;
 
@@ -125,6 +132,7 @@
       s0_positive <= '{default: 1'b0};
       s0_prod     <= '{default: '0};
       s0_end      <= '{default: 1'b0};
+      s0_mark     <= '{default: 1'b0};
       s0_weigh    <= 1'b0;
       s0_wshift   <= '0;
     end else if (usable_start) begin
@@ -132,6 +140,7 @@
       amp_ready   <= 1'b0;
       s0_valid    <= '{default: 1'b0};
       s0_end      <= '{default: 1'b0};
+      s0_mark     <= '{default: 1'b0};
       s0_weigh    <= 1'b0;
     end else begin
       count       <= count_next;
@@ -146,6 +155,7 @@
         s0_positive[s] <= pick_positive[s];
         s0_prod[s]     <= pick_positive[s] ? PROD_W'(pick_y[s]) : -PROD_W'(pick_y[s]);
         s0_end[s]      <= pick_end[s];
+        s0_mark[s]     <= pick_mark[s] && amp_ready;
       end
     end
   end
@@ -216,40 +226,77 @@
   // Amplitude register
   // ==========================================================================
 
-  // The weighting's amplitude follows amp by at most a 32nd of itself an
-  // edge, so that the slicer's gain can follow a step of the level. It aims
-  // at the value that amp takes on the same edge, and takes the first one
-  // after a start at once. A block's mean of 512 interpolants is at most 2048,
-  // so the top bits of amp are zero.
-  logic [INTERP_W-1:0]  amp_target;
-  logic [INTERP_W-1:0]  amp_step;
-  logic [INTERP_W:0]    amp_rise;
-  logic [INTERP_W-1:0]  amp_fall;
-  logic [INTERP_W-1:0]  amp_follow;
-  logic                 last_up;
-  logic                 before_up;
-  logic                 target_after_up;
-
-  // An amp at or above the floor is taken from below it only after a block
-  // that also ended above it, since the block that spans a signal's return
-  // averages it with the fade
-  assign target_after_up = (s0_end[0] || s0_end[1]) ? last_up : before_up;
+  // The weighting's amplitude follows its target by at most a 32nd of itself
+  // an edge, so that the slicer's gain can follow a step of the level. The
+  // target is the first amp after a start, taken at once, and from then on
+  // the mean of the last window of 64 interpolants, loaded at the end of
+  // each window. amp itself, which sets the noise term and the weight,
+  // changes only at block ends. A block's mean of 512 interpolants is at
+  // most 2048, so the top bits of amp are zero, and so is a window's mean.
+  logic [SPAN_W-1:0]        window_final;
+  logic [SPAN_W-1:0]        window_base;
+  logic signed [SPAN_W-1:0] window_sum;
+  logic [INTERP_W-1:0]      window_mean;
+  logic [INTERP_W-1:0]      amp_target;
+  logic [INTERP_W-1:0]      level_target;
+  logic [INTERP_W-1:0]      amp_step;
+  logic [INTERP_W:0]        amp_rise;
+  logic [INTERP_W-1:0]      amp_fall;
+  logic [INTERP_W-1:0]      amp_follow;
+  logic                     block_done;
+  logic                     window_done;
+  logic                     last_up;
+  logic                     target_up;
+  logic                     target_after_up;
+
+  assign block_done  = s0_end[0] || s0_end[1];
+  assign window_done = s0_mark[0] || s0_mark[1];
+
+  // The block accumulator's low bits hold the window's sum modulo their size
+  always_comb begin
+    window_final = s0_mark[0] ? amp_sum0[SPAN_W-1:0] : amp_sum1[SPAN_W-1:0];
+    window_sum   = $signed(window_final - window_base);
+    window_mean  = window_sum[SPAN_W-1] ? '0 : window_sum[WINDOW_W +: INTERP_W];
+    if (window_done) begin
+      amp_target = window_mean;
+    end else if (block_done) begin
+      amp_target = amp_new[INTERP_W-1:0];
+    end else begin
+      amp_target = level_target;
+    end
+  end
+
+  // A target at or above the floor is taken from below it only after an
+  // estimate that also lay above it, since the window or block that spans a
+  // signal's return averages it with the fade
+  assign target_after_up = (block_done || window_done) ? last_up : target_up;
 
   always_ff @(posedge est_clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_up   <= 1'b1;
-      before_up <= 1'b1;
+      last_up      <= 1'b1;
+      target_up    <= 1'b1;
+      level_target <= '0;
+      window_base  <= '0;
     end else if (usable_start) begin
-      last_up   <= 1'b1;
-      before_up <= 1'b1;
-    end else if (s0_end[0] || s0_end[1]) begin
-      last_up   <= amp_new >= AMP_W'(AMP_MIN);
-      before_up <= last_up;
+      last_up      <= 1'b1;
+      target_up    <= 1'b1;
+      level_target <= '0;
+      window_base  <= '0;
+    end else begin
+      if (block_done || window_done) begin
+        last_up      <= amp_target >= INTERP_W'(AMP_MIN);
+        target_up    <= last_up;
+        level_target <= amp_target;
+      end
+      if (block_done) begin
+        window_base <= '0;
+      end else if (window_done) begin
+        window_base <= window_final;
+      end
     end
   end
 
   always_comb begin
-    amp_target = (s0_end[0] || s0_end[1]) ? amp_new[INTERP_W-1:0] : amp[INTERP_W-1:0];
     amp_step   = ((amplitude >> 5) == '0) ? INTERP_W'(1) : (amplitude >> 5);
     amp_rise   = {1'b0, amplitude} + {1'b0, amp_step};
     amp_fall   = amplitude - amp_step;
