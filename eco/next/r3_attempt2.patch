Finding R3, attempt 2: the amplitude register also moves at the middle of
each block, towards the half-block mean; for the next base revision

--- a/rtl/dc_power_estimator.sv
+++ b/rtl/dc_power_estimator.sv
@@ -70,6 +70,7 @@
   logic signed [INTERP_W-1:0]  pick_y        [2];
   logic                        pick_positive [2];
   logic                        pick_end      [2];
+  logic                        pick_half     [2];
   logic [LANES-1:0]            inner;
   logic [BLOCK_W-1:0]          count;
   logic [BLOCK_W-1:0]          count_next;
@@ -96,13 +97,16 @@
       end
     end
 
-    count_next  = count;
-    pick_end[0] = 1'b0;
-    pick_end[1] = 1'b0;
+    count_next   = count;
+    pick_end[0]  = 1'b0;
+    pick_end[1]  = 1'b0;
+    pick_half[0] = 1'b0;
+    pick_half[1] = 1'b0;
     for (int s = 0; s < 2; s++) begin
       if (pick_valid[s]) begin
-        pick_end[s] = &count_next;
-        count_next  = count_next + 1'b1;
+        pick_end[s]  = &count_next;
+        pick_half[s] = (count_next == {1'b0, {(BLOCK_W-1){1'b1}}});
+        count_next   = count_next + 1'b1;
       end
     end
     block_end = pick_end[0] || pick_end[1];
@@ -113,6 +117,7 @@
   logic                        s0_positive [2];
   logic signed [PROD_W-1:0]    s0_prod     [2];
   logic                        s0_end      [2];
+  logic                        s0_half     [2];
   logic                        s0_weigh;
   logic [3:0]                  s0_wshift;
 
@@ -125,6 +130,7 @@
       s0_positive <= '{default: 1'b0};
       s0_prod     <= '{default: '0};
       s0_end      <= '{default: 1'b0};
+      s0_half     <= '{default: 1'b0};
       s0_weigh    <= 1'b0;
       s0_wshift   <= '0;
     end else if (usable_start) begin
@@ -132,6 +138,7 @@
       amp_ready   <= 1'b0;
       s0_valid    <= '{default: 1'b0};
       s0_end      <= '{default: 1'b0};
+      s0_half     <= '{default: 1'b0};
       s0_weigh    <= 1'b0;
     end else begin
       count       <= count_next;
@@ -146,6 +153,7 @@
         s0_positive[s] <= pick_positive[s];
         s0_prod[s]     <= pick_positive[s] ? PROD_W'(pick_y[s]) : -PROD_W'(pick_y[s]);
         s0_end[s]      <= pick_end[s];
+        s0_half[s]     <= pick_half[s] && amp_ready;
       end
     end
   end
@@ -160,12 +168,17 @@
   logic signed [ACC_W-1:0]     amp_final;
   logic [AMP_W-1:0]            amp;
   logic [AMP_W-1:0]            amp_new;
+  logic signed [ACC_W-1:0]     half_final;
+  logic [INTERP_W-1:0]         half_new;
 
+  // A half block's mean of 256 interpolants is at most 2048 as well
   always_comb begin
-    amp_sum0  = amp_acc + (s0_valid[0] ? ACC_W'(s0_prod[0]) : '0);
-    amp_sum1  = amp_sum0 + (s0_valid[1] ? ACC_W'(s0_prod[1]) : '0);
-    amp_final = s0_end[0] ? amp_sum0 : amp_sum1;
-    amp_new   = amp_final[ACC_W-1] ? '0 : amp_final[ACC_W-2:BLOCK_W];
+    amp_sum0   = amp_acc + (s0_valid[0] ? ACC_W'(s0_prod[0]) : '0);
+    amp_sum1   = amp_sum0 + (s0_valid[1] ? ACC_W'(s0_prod[1]) : '0);
+    amp_final  = s0_end[0] ? amp_sum0 : amp_sum1;
+    amp_new    = amp_final[ACC_W-1] ? '0 : amp_final[ACC_W-2:BLOCK_W];
+    half_final = s0_half[0] ? amp_sum0 : amp_sum1;
+    half_new   = half_final[ACC_W-1] ? '0 : half_final[BLOCK_W-1 +: INTERP_W];
   end
 
   logic                        s1_valid    [2];
@@ -216,40 +229,63 @@
   // Amplitude register
   // ==========================================================================
 
-  // The weighting's amplitude follows amp by at most a 32nd of itself an
-  // edge, so that the slicer's gain can follow a step of the level. It aims
-  // at the value that amp takes on the same edge, and takes the first one
-  // after a start at once. A block's mean of 512 interpolants is at most 2048,
-  // so the top bits of amp are zero.
+  // The weighting's amplitude follows its target by at most a 32nd of itself
+  // an edge, so that the slicer's gain can follow a step of the level. The
+  // target is amp from the edge that amp takes, and from the middle of each
+  // block after the first the mean of that block's first half, which halves
+  // the time that a step of the signal leaves the level stale. amp itself
+  // changes only at block ends. The first amp after a start is taken at
+  // once. A block's mean of 512 interpolants is at most 2048, so the top bits
+  // of amp are zero.
   logic [INTERP_W-1:0]  amp_target;
+  logic [INTERP_W-1:0]  level_target;
   logic [INTERP_W-1:0]  amp_step;
   logic [INTERP_W:0]    amp_rise;
   logic [INTERP_W-1:0]  amp_fall;
   logic [INTERP_W-1:0]  amp_follow;
+  logic                 block_done;
+  logic                 half_done;
   logic                 last_up;
-  logic                 before_up;
+  logic                 target_up;
   logic                 target_after_up;
 
-  // An amp at or above the floor is taken from below it only after a block
-  // that also ended above it, since the block that spans a signal's return
-  // averages it with the fade
-  assign target_after_up = (s0_end[0] || s0_end[1]) ? last_up : before_up;
+  assign block_done = s0_end[0] || s0_end[1];
+  assign half_done  = s0_half[0] || s0_half[1];
+
+  // A target at or above the floor is taken from below it only after a
+  // block that also ended above it, since the block that spans a signal's
+  // return averages it with the fade. A half block is judged by the block
+  // before it.
+  assign target_after_up = (block_done || half_done) ? last_up : target_up;
 
   always_ff @(posedge est_clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_up   <= 1'b1;
-      before_up <= 1'b1;
+      last_up      <= 1'b1;
+      target_up    <= 1'b1;
+      level_target <= '0;
     end else if (usable_start) begin
-      last_up   <= 1'b1;
-      before_up <= 1'b1;
-    end else if (s0_end[0] || s0_end[1]) begin
-      last_up   <= amp_new >= AMP_W'(AMP_MIN);
-      before_up <= last_up;
+      last_up      <= 1'b1;
+      target_up    <= 1'b1;
+      level_target <= '0;
+    end else begin
+      if (block_done) begin
+        last_up <= amp_new >= AMP_W'(AMP_MIN);
+      end
+      if (block_done || half_done) begin
+        target_up    <= last_up;
+        level_target <= amp_target;
+      end
     end
   end
 
   always_comb begin
-    amp_target = (s0_end[0] || s0_end[1]) ? amp_new[INTERP_W-1:0] : amp[INTERP_W-1:0];
+    if (block_done) begin
+      amp_target = amp_new[INTERP_W-1:0];
+    end else if (half_done) begin
+      amp_target = half_new;
+    end else begin
+      amp_target = level_target;
+    end
     amp_step   = ((amplitude >> 5) == '0) ? INTERP_W'(1) : (amplitude >> 5);
     amp_rise   = {1'b0, amplitude} + {1'b0, amp_step};
     amp_fall   = amplitude - amp_step;
