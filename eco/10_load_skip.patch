No weight load while the signal is lost (specification 3.7, design review
finding T3)

--- a/rtl/dc_aperture.sv
+++ b/rtl/dc_aperture.sv
@@ -133,6 +133,7 @@
   logic [WEIGHT_W-1:0]    weight_in_use;
   logic                   weight_off;
   logic                   signal_lost;
+  logic                   signal_low;
 
   dc_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -365,6 +366,7 @@
     .winit          (winit),
     .wshift         (wshift),
     .signal_lost    (signal_lost),
+    .signal_low     (signal_low),
     .weight         (weight),
     .joined         (weight_joined),
     .amplitude      (amplitude)
@@ -392,7 +394,8 @@
     .wsmp_amplitude (wsmp_amplitude),
     .wsmp_weight    (wsmp_weight),
     .weight_off     (weight_off),
-    .signal_lost    (signal_lost)
+    .signal_lost    (signal_lost),
+    .signal_low     (signal_low)
   );
 
 endmodule
--- a/rtl/dc_power_estimator.sv
+++ b/rtl/dc_power_estimator.sv
@@ -19,6 +19,7 @@
   input  logic [WEIGHT_W-1:0]               winit,
   input  logic [3:0]                        wshift,
   input  logic                              signal_lost,
+  input  logic                              signal_low,
 
   output logic [WEIGHT_W-1:0]               weight,
   output logic                              joined,
@@ -550,16 +551,20 @@
 
           // A first weight that the step limit would raise comes from
           // interpolants that do not yet follow the decisions, so the
-          // aperture waits for the next block rather than join
-          if (joined || weight_new >= weight_floor) begin
+          // aperture waits for the next block rather than join. A load that
+          // meets a lost signal comes from a block before the fade, and is
+          // skipped while the aperture is usable, joined or not.
+          if (!(usable && signal_low) && (joined || weight_new >= weight_floor)) begin
             weight_held <= weight_limited;
             joined <= 1'b1;
           end
         end
       end
 
-      // The cut takes the place of a load in the same edge
-      if (joined && signal_lost) begin
+      // The cut takes the place of a load in the same edge. A run that
+      // clears and completes again within one cycle while the register
+      // holds two cuts the port's weight for that edge alone.
+      if (joined && signal_lost && !(usable && signal_low)) begin
         weight_held <= weight_cut;
       end
     end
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
