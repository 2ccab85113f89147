Weight cut for the reference, join by the cut, and handover to the joined
aperture with the largest level (design review, findings T3 and T5); for the
next base revision

diff -ru a/rtl/dc_aperture.sv b/rtl/dc_aperture.sv
--- a/rtl/dc_aperture.sv
+++ b/rtl/dc_aperture.sv
@@ -133,6 +133,7 @@
   logic [WEIGHT_W-1:0]    weight_in_use;
   logic                   weight_off;
   logic                   signal_lost;
+  logic                   signal_low;
 
   dc_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -365,6 +366,8 @@
     .winit          (winit),
     .wshift         (wshift),
     .signal_lost    (signal_lost),
+    .signal_low     (signal_low),
+    .reference      (reference),
     .weight         (weight),
     .joined         (weight_joined),
     .amplitude      (amplitude)
@@ -392,7 +395,8 @@
     .wsmp_amplitude (wsmp_amplitude),
     .wsmp_weight    (wsmp_weight),
     .weight_off     (weight_off),
-    .signal_lost    (signal_lost)
+    .signal_lost    (signal_lost),
+    .signal_low     (signal_low)
   );
 
 endmodule
diff -ru a/rtl/dc_power_estimator.sv b/rtl/dc_power_estimator.sv
--- a/rtl/dc_power_estimator.sv
+++ b/rtl/dc_power_estimator.sv
@@ -19,6 +19,8 @@
   input  logic [WEIGHT_W-1:0]               winit,
   input  logic [3:0]                        wshift,
   input  logic                              signal_lost,
+  input  logic                              signal_low,
+  input  logic                              reference,
 
   output logic [WEIGHT_W-1:0]               weight,
   output logic                              joined,
@@ -506,15 +508,18 @@
   logic [WEIGHT_W-1:0] weight_limited;
   logic [WEIGHT_W-1:0] weight_base;
   logic [WEIGHT_W-1:0] weight_cut;
+  logic              cut;
 
   // Until its first load the aperture is weighted with WINIT as the host has
   // it now, so that a WINIT written in traffic also sets the join threshold
   assign weight_base = joined ? weight_held : winit;
 
-  // A lost signal cuts a joined aperture's weight to a sixteenth, at least 1,
-  // in the cycle that detects it, and the register holds the cut
-  assign weight_cut = ((weight_held >> 4) == '0) ? WEIGHT_W'(1) : (weight_held >> 4);
-  assign weight     = (joined && signal_lost) ? weight_cut : weight_base;
+  // A lost signal cuts the weight in use of an aperture that can be in the
+  // sum, a joined one or the reference, to a sixteenth, at least 1, in the
+  // cycle that detects it, and the register holds the cut
+  assign cut        = signal_lost && (joined || reference);
+  assign weight_cut = ((weight_base >> 4) == '0) ? WEIGHT_W'(1) : (weight_base >> 4);
+  assign weight     = cut ? weight_cut : weight_base;
 
   always_comb begin
     weight_new     = (quotient == '0) ? WEIGHT_W'(1) : quotient;
@@ -550,17 +555,21 @@
 
           // A first weight that the step limit would raise comes from
           // interpolants that do not yet follow the decisions, so the
-          // aperture waits for the next block rather than join
-          if (joined || weight_new >= weight_floor) begin
+          // aperture waits for the next block rather than join. A load that
+          // meets a lost signal comes from a block before the fade, and is
+          // skipped whether or not the aperture has joined.
+          if (!signal_low && (joined || weight_new >= weight_floor)) begin
             weight_held <= weight_limited;
             joined <= 1'b1;
           end
         end
       end
 
-      // The cut takes the place of a load in the same edge
-      if (joined && signal_lost) begin
+      // The cut takes the place of a load in the same edge, and a
+      // reference that had not joined joins with it
+      if (cut) begin
         weight_held <= weight_cut;
+        joined      <= 1'b1;
       end
     end
   end
diff -ru a/rtl/dc_ring_controller.sv b/rtl/dc_ring_controller.sv
--- a/rtl/dc_ring_controller.sv
+++ b/rtl/dc_ring_controller.sv
@@ -177,9 +177,15 @@
     reference_level = {wsmp_amplitude[ref_index], 2'b00};
     reference_weak  = reference_level < (WSMP_W + 2)'(strongest_level);
 
+    // A reference that is not usable has no ap_joined, so the strongest
+    // joined aperture differs from it exactly where that one has a level
     ref_next = ref_index;
     if (!ap_usable[ref_index]) begin
-      ref_next = (|ap_joined) ? lowest_joined : lowest_usable;
+      if (strongest != ref_index) begin
+        ref_next = strongest;
+      end else begin
+        ref_next = (|ap_joined) ? lowest_joined : lowest_usable;
+      end
     end else if (reference_weak) begin
       ref_next = strongest;
     end
diff -ru a/rtl/dc_weighting.sv b/rtl/dc_weighting.sv
--- a/rtl/dc_weighting.sv
+++ b/rtl/dc_weighting.sv
@@ -28,7 +28,8 @@
   output logic [WSMP_W-1:0]             wsmp_amplitude,
   output logic [WEIGHT_W-1:0]           wsmp_weight,
   output logic                          weight_off,
-  output logic                          signal_lost
+  output logic                          signal_lost,
+  output logic                          signal_low
 );
 
   localparam int PRODUCT_W = INTERP_W + WEIGHT_W + 1;
@@ -96,6 +97,8 @@
     end
   end
 
+  assign signal_low = lost_count == RUN_W'(LOST_RUN);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_count <= '0;
