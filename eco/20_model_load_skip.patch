Skip every weight load while the lost-signal run register holds two,
joined or not, and keep the weight register's cut value when such a run
clears and completes again within one cycle, in the reference model

--- a/model/dc_model.sv
+++ b/model/dc_model.sv
@@ -1033,9 +1033,11 @@
           weight_countdown[a] <= '0;
         end else if (usable[a]) begin
 
-          // weight load
+          // The load is skipped while the run register stands at two, joined
+          // or not, because its block was formed from the signal before the
+          // fade. A run that completes on this edge does not skip it.
           if (weight_countdown[a] != 0) begin
-            if (weight_countdown[a] == 5'd1
+            if (weight_countdown[a] == 5'd1 && lost_run[a] != 2'(LOST_RUN)
                 && (weight_computed[a] || weight_pending[a] >= limit_step(weight_init[a], 8'd0))) begin
               weight_register[a] <= limit_step(weight_computed[a] ? weight_register[a] : weight_init[a],
                                                weight_pending[a]);
@@ -1044,8 +1046,11 @@
             weight_countdown[a] <= weight_countdown[a] - 5'd1;
           end
 
-          // the cut takes the place of a load of the same edge
-          if (weight_cut[a])
+          // The cut takes the place of a load of the same edge. A run that
+          // clears and completes again within one cycle while the register
+          // stands at two cuts the port alone, and the register keeps its
+          // cut value.
+          if (weight_cut[a] && lost_run[a] != 2'(LOST_RUN))
             weight_register[a] <= cut_of(weight_register[a]);
 
           // inner-level blocks
