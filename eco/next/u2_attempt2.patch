Finding U2, attempt 2: the Gardner detector takes its input after the
gain; for the next base revision

--- a/rtl/dc_gardner.sv
+++ b/rtl/dc_gardner.sv
@@ -14,6 +14,7 @@
   input  logic [LANES-1:0]                       comb_valid,
   input  logic [LANES-1:0]                       comb_ontime,
   input  logic [LANES-1:0][NORM_DATA_W-1:0]      norm_data,
+  input  logic [GAIN_W-1:0]                      norm_gain,
 
   output logic signed [ERROR_W-1:0]              timing_error
 );
@@ -22,12 +23,19 @@
   localparam int DIFF_W    = SCALED_W + 1;
   localparam int PRODUCT_W = SCALED_W + DIFF_W;
   localparam int SLOTS     = (LANES + 1) / 2;
+  localparam int GAINED_W  = NORM_DATA_W + GAIN_W + 1;
+  localparam int TIMED_W   = GAINED_W + 6;
+
+  localparam logic signed [TIMED_W-1:0] TIMED_SCALE = TIMED_W'(55);
+  localparam logic signed [TIMED_W-1:0] SCALED_MAX  = TIMED_W'((1 << (SCALED_W - 1)) - 1);
+  localparam logic signed [TIMED_W-1:0] SCALED_MIN  = -TIMED_W'(1 << (SCALED_W - 1));
 
   // ==========================================================================
   // Input register
   // ==========================================================================
 
-  // The slicer registers the normalized samples at the same edge
+  // The slicer registers the normalized samples and their gain at the same
+  // edge
   logic [LANES-1:0]              norm_valid;
   logic [LANES-1:0]              norm_ontime;
 
@@ -52,6 +60,8 @@
   logic signed [SCALED_W-1:0]    prior_value;
   logic                          prior_exists;
 
+  logic signed [GAINED_W-1:0]    gained [LANES];
+  logic signed [TIMED_W-1:0]     timed  [LANES];
   logic signed [SCALED_W-1:0]    scaled [LANES];
   logic signed [SCALED_W-1:0]    before_value;
   logic                          before_ontime;
@@ -63,6 +73,24 @@
   logic signed [SCALED_W-1:0]    mid_next  [SLOTS];
   int                            used;
 
+  // Each sample is taken after the slicer's gain, which settles within about
+  // 40 cycles of a start, so that the detector's scale does not wait for the
+  // reference's first amplitude estimate. At the settled gain a symbol of
+  // level 1 gives a product of 2^17, which the scale takes to 55.
+  always_comb begin
+    for (int k = 0; k < LANES; k++) begin
+      gained[k] = GAINED_W'($signed(norm_data[k])) * $signed({1'b0, norm_gain});
+      timed[k]  = (TIMED_W'(gained[k]) * TIMED_SCALE) >>> 17;
+      if (timed[k] > SCALED_MAX) begin
+        scaled[k] = SCALED_MAX[SCALED_W-1:0];
+      end else if (timed[k] < SCALED_MIN) begin
+        scaled[k] = SCALED_MIN[SCALED_W-1:0];
+      end else begin
+        scaled[k] = timed[k][SCALED_W-1:0];
+      end
+    end
+  end
+
   // Strobed lanes alternate between on-time and mid labels, so a cycle holds
   // at most SLOTS on-time interpolants. Their terms are packed into SLOTS
   // multipliers in lane order.
@@ -80,8 +108,6 @@
     end
 
     for (int k = 0; k < LANES; k++) begin
-      scaled[k] = SCALED_W'($signed(norm_data[k]) >>> 1);
-
       if (norm_valid[k] && norm_ontime[k] && before_exists && !before_ontime && on_exists && used < SLOTS) begin
         diff_next[used] = DIFF_W'(on_value) - DIFF_W'(scaled[k]);
         mid_next[used]  = before_value;
--- a/rtl/dc_pam4_slicer.sv
+++ b/rtl/dc_pam4_slicer.sv
@@ -23,6 +23,7 @@
   input  logic [LANES-1:0][LEVEL_MANTISSA_W-1:0] comb_level_mantissa,
   input  logic [3:0][WEIGHT_W-1:0]               wsmp_weight,
   output logic [LANES-1:0][NORM_DATA_W-1:0]      norm_data,
+  output logic [GAIN_W-1:0]                      norm_gain,
 
   output logic [LANES-1:0][SOFT_W-1:0]           soft_symbol,
   output logic [LANES-1:0]                       soft_valid,
@@ -299,6 +300,10 @@
     end
   end
 
+  // The Gardner detector scales the normalized samples by the gain that
+  // stage 2 applies to them
+  assign norm_gain = gain_stage;
+
   // ==========================================================================
   // Stage 2: soft symbols and decisions
   // ==========================================================================
--- a/rtl/maar_dc.sv
+++ b/rtl/maar_dc.sv
@@ -345,6 +345,7 @@
   logic [LANES-1:0][LEVEL_EXPONENT_W-1:0] comb_level_exponent;
   logic [LANES-1:0][LEVEL_MANTISSA_W-1:0] comb_level_mantissa;
   logic [LANES-1:0][NORM_DATA_W-1:0]      norm_data;
+  logic [GAIN_W-1:0]                      norm_gain;
   logic signed [ERROR_W-1:0]              timing_error;
   logic signed [FILTER_W-1:0]             loop_filter;
   logic                                   drop;
@@ -379,6 +380,7 @@
     .comb_valid   (comb_valid),
     .comb_ontime  (comb_ontime),
     .norm_data    (norm_data),
+    .norm_gain    (norm_gain),
     .timing_error (timing_error)
   );
 
@@ -436,6 +438,7 @@
     .comb_level_mantissa (comb_level_mantissa),
     .wsmp_weight         (wsmp_weight),
     .norm_data           (norm_data),
+    .norm_gain           (norm_gain),
     .soft_symbol         (soft_symbol),
     .soft_valid          (soft_valid),
     .dec_valid           (dec_valid),
