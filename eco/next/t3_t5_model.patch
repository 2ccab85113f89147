Reference model of the reference cut, join by the cut and handover to the
strongest joined aperture; for the next base revision

--- a/model/dc_model.sv
+++ b/model/dc_model.sv
@@ -393,7 +393,9 @@
   logic [1:0]         lost_run         [APERTURES];
   logic [1:0]         lost_run_next    [APERTURES];
   logic               signal_lost      [APERTURES];
+  logic               signal_absent    [APERTURES];
   logic               weight_cut       [APERTURES];
+  logic [7:0]         weight_before    [APERTURES];
 
   // joining the sum
   logic               joined           [APERTURES];
@@ -449,8 +451,9 @@
 
   assign any_usable = |ap_usable;
 
-  // An aperture joins the sum with its first computed weight. Until then only
-  // the reference is weighted, with WINIT.
+  // An aperture joins the sum with its first computed weight, and the
+  // reference with a weight cut as well. Until then only the reference is
+  // weighted, with WINIT.
   always_comb begin
     for (int a = 0; a < APERTURES; a++)
       joined[a] = usable[a] && weight_computed[a];
@@ -480,7 +483,9 @@
           end
         end
       end
-      weight_cut[a] = joined[a] && signal_lost[a];
+      signal_absent[a] = lost_run_next[a] == 2'(LOST_RUN);
+      weight_before[a] = weight_computed[a] ? weight_register[a] : weight_init[a];
+      weight_cut[a]    = signal_lost[a] && (joined[a] || (usable[a] && reference_flag[a]));
     end
   end
 
@@ -495,7 +500,7 @@
       if (!usable[a] || !(reference_flag[a] || (weight_computed[a] && longint'(amp_register[a]) >= AMP_MIN)))
         weight[a] = 8'd0;
       else if (weight_cut[a])
-        weight[a] = cut_of(weight_register[a]);
+        weight[a] = cut_of(weight_before[a]);
       else if (weight_computed[a])
         weight[a] = weight_register[a];
       else
@@ -1033,9 +1038,10 @@
           weight_countdown[a] <= '0;
         end else if (usable[a]) begin
 
-          // weight load
+          // The load is skipped while the run stands at two, joined or not,
+          // because its block was formed from the signal before the fade.
           if (weight_countdown[a] != 0) begin
-            if (weight_countdown[a] == 5'd1
+            if (weight_countdown[a] == 5'd1 && !signal_absent[a]
                 && (weight_computed[a] || weight_pending[a] >= limit_step(weight_init[a], 8'd0))) begin
               weight_register[a] <= limit_step(weight_computed[a] ? weight_register[a] : weight_init[a],
                                                weight_pending[a]);
@@ -1044,9 +1050,12 @@
             weight_countdown[a] <= weight_countdown[a] - 5'd1;
           end
 
-          // the cut takes the place of a load of the same edge
-          if (weight_cut[a])
-            weight_register[a] <= cut_of(weight_register[a]);
+          // The cut takes the place of a load of the same edge, and joins a
+          // reference that had not joined.
+          if (weight_cut[a]) begin
+            weight_register[a] <= cut_of(weight_before[a]);
+            weight_computed[a] <= 1'b1;
+          end
 
           // inner-level blocks
           accumulated = longint'(amp_acc[a]);
@@ -1286,8 +1295,10 @@
       dec_in_valid <= dec_valid;
       dec_in_data  <= dec_data;
 
-      // reference aperture, changed when it is not usable or when its expected
-      // level is below a quarter of the strongest joined aperture's
+      // Reference aperture, changed when it is not usable or when its expected
+      // level is below a quarter of the strongest joined aperture's. An
+      // unusable reference goes to the strongest joined aperture where one
+      // carries a level.
       lowest        = ref_index;
       lowest_joined = ref_index;
       found_joined  = 1'b0;
@@ -1310,7 +1321,7 @@
       for (int a = 0; a < APERTURES; a++)
         joined_before[a] <= {joined_before[a][0], joined[a]};
       if (!usable[ref_index])
-        ref_index <= found_joined ? lowest_joined : lowest;
+        ref_index <= (strongest_level > 0) ? strongest : (found_joined ? lowest_joined : lowest);
       else if (4 * longint'(wsmp_level[ref_index]) < strongest_level)
         ref_index <= strongest;
 
