# ============================================================================
# model.patch : combining status bits of release 1.3 in the model
# ============================================================================

--- a/model/dc_model.sv
+++ b/model/dc_model.sv
@@ -171,6 +171,7 @@
   logic        status_reset;
   logic        status_drop;
   logic        status_overflow;
+  logic        status_third_lane;
   logic [15:0] drop_count;
   logic [15:0] ovf_count;
 
@@ -184,6 +185,7 @@
   logic [3:0]  weight_shift    [APERTURES];
   logic        status_range    [APERTURES];
   logic        status_ap_reset [APERTURES];
+  logic        status_held_out [APERTURES];
 
   // --------------------------------------------------------------------------
   // Datapath state
@@ -439,6 +441,7 @@
     logic        weight_rise;
     logic        leave_cycle;
     logic        heard;
+    int          ontime_lanes;
     longint      acc;
     longint      step;
     logic        label;
@@ -480,11 +483,12 @@
       ki_shift        <= 5'd12;
       nco_freq        <= 16'd0;
       test_start      <= 1'b0;
-      status_reset    <= 1'b1;
-      status_drop     <= 1'b0;
-      status_overflow <= 1'b0;
-      drop_count      <= 16'd0;
-      ovf_count       <= 16'd0;
+      status_reset      <= 1'b1;
+      status_drop       <= 1'b0;
+      status_overflow   <= 1'b0;
+      status_third_lane <= 1'b0;
+      drop_count        <= 16'd0;
+      ovf_count         <= 16'd0;
 
       for (int a = 0; a < APERTURES; a++) begin
         ap_enable[a]       <= 1'b1;
@@ -496,6 +500,7 @@
         weight_shift[a]    <= 4'd7;
         status_range[a]    <= 1'b0;
         status_ap_reset[a] <= 1'b1;
+        status_held_out[a] <= 1'b0;
       end
 
       // aperture datapath
@@ -663,9 +668,10 @@
             'h03: nco_freq    <= request.data[15:0];
             'h04: test_start  <= request.data[0];
             'h08: begin
-              if (request.data[0]) status_reset    <= 1'b0;
-              if (request.data[1]) status_drop     <= 1'b0;
-              if (request.data[2]) status_overflow <= 1'b0;
+              if (request.data[0]) status_reset      <= 1'b0;
+              if (request.data[1]) status_drop       <= 1'b0;
+              if (request.data[2]) status_overflow   <= 1'b0;
+              if (request.data[5]) status_third_lane <= 1'b0;
             end
             'h09: clear_drop_count = 1'b1;
             'h0A: clear_ovf_count  = 1'b1;
@@ -696,6 +702,7 @@
             'h08: begin
               if (request.data[2]) status_range[aperture]    <= 1'b0;
               if (request.data[3]) status_ap_reset[aperture] <= 1'b0;
+              if (request.data[6]) status_held_out[aperture] <= 1'b0;
             end
             default: ;
           endcase
@@ -846,6 +853,10 @@
           settle_count[a] <= settle_count[a] - 8'd1;
         weight_port[a] <= leave_cycle ? 8'd0 : weight[a];
 
+        // held out of the sum while usable, set after the clears above
+        if (usable[a] && (leave_cycle || weight[a] == 8'd0))
+          status_held_out[a] <= 1'b1;
+
         // weighting, skipped interpolants left out whole
         for (int k = 0; k < LANES; k++) begin
           if (farrow_strobe[a][k][5] && !farrow_skip[a][k][5])
@@ -1008,6 +1019,17 @@
         comb_empty[k] <= !heard;
       end
 
+      // The slicer has two symbol slots. Its flag is set on the edge that
+      // fills them from a cycle with a third on-time lane, which the shared
+      // labels of this model never give.
+      ontime_lanes = 0;
+      for (int k = 0; k < LANES; k++)
+        if ((wsmp_valid[0][k] | wsmp_valid[1][k] | wsmp_valid[2][k] | wsmp_valid[3][k])
+            && (wsmp_ontime[0][k] | wsmp_ontime[1][k] | wsmp_ontime[2][k] | wsmp_ontime[3][k]))
+          ontime_lanes++;
+      if (ontime_lanes > 2)
+        status_third_lane <= 1'b1;
+
       // level scale table, entries 1 to 14 in turn, from the levels at the
       // first of each entry's ENTRY_CYCLES edges, written at the last
       if (sweep_step == 0) begin
@@ -1267,7 +1289,8 @@
         'h02: return int'({11'd0, ki_shift});
         'h03: return int'(nco_freq);
         'h04: return int'({15'd0, test_start});
-        'h08: return int'({2'd0, ref_index, ap_usable, 5'd0, status_overflow, status_drop, status_reset});
+        'h08: return int'({2'd0, ref_index, ap_usable, 2'd0, status_third_lane, 2'd0,
+                           status_overflow, status_drop, status_reset});
         'h09: return int'(drop_count);
         'h0A: return int'(ovf_count);
         'h0B: return int'(DEVICE_ID);
@@ -1283,7 +1306,8 @@
         'h02: return int'({8'd0, erase_limit[a]});
         'h03: return int'({12'd0, track_shift[a]});
         'h04: return int'({4'd0, weight_shift[a], weight_init[a]});
-        'h08: return int'({12'd0, status_ap_reset[a], status_range[a], filled[a], usable[a]});
+        'h08: return int'({9'd0, status_held_out[a], weight_port[a] != 8'd0, 1'b0,
+                           status_ap_reset[a], status_range[a], filled[a], usable[a]});
         'h09: return int'({11'd0, sel[a]});
         'h0A: return int'(fine[a][17:2]);
         'h0B: return int'({8'd0, weight[a]});
