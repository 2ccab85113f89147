# ============================================================================
# rtl.patch : combining status bits of release 1.3
# ============================================================================

--- a/rtl/dc_aperture.sv
+++ b/rtl/dc_aperture.sv
@@ -131,6 +131,7 @@
   logic [WEIGHT_W-1:0]    weight;
   logic                   weight_joined;
   logic [WEIGHT_W-1:0]    weight_in_use;
+  logic                   weight_off;
 
   dc_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -173,6 +174,8 @@
     .sel            (sel),
     .fine           (fine),
     .weight_in_use  (weight_in_use),
+    .weight_applied (wsmp_weight != '0),
+    .held_out_set   (ap_usable && weight_off),
     .ap_usable      (ap_usable),
     .usable_start   (usable_start)
   );
@@ -379,7 +382,8 @@
     .wsmp_data      (wsmp_data),
     .wsmp_active    (wsmp_active),
     .wsmp_amplitude (wsmp_amplitude),
-    .wsmp_weight    (wsmp_weight)
+    .wsmp_weight    (wsmp_weight),
+    .weight_off     (weight_off)
   );
 
 endmodule
--- a/rtl/dc_aperture_regs.sv
+++ b/rtl/dc_aperture_regs.sv
@@ -30,6 +30,8 @@
   input  logic signed [SEL_W-1:0]       sel,
   input  logic signed [FINE_W-1:0]      fine,
   input  logic [WEIGHT_W-1:0]           weight_in_use,
+  input  logic                          weight_applied,
+  input  logic                          held_out_set,
 
   output logic                          ap_usable,
   output logic                          usable_start
@@ -137,6 +139,7 @@
 
   logic status_range;
   logic status_reset;
+  logic status_held_out;
   logic status_clear;
 
   assign status_clear = write && (reg_addr == ADDR_STATUS);
@@ -144,8 +147,9 @@
   // Hardware sets win over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_range <= 1'b0;
-      status_reset <= 1'b1;
+      status_range    <= 1'b0;
+      status_reset    <= 1'b1;
+      status_held_out <= 1'b0;
     end else begin
       if (range_hit) begin
         status_range <= 1'b1;
@@ -155,6 +159,11 @@
       if (status_clear && reg_wdata[3]) begin
         status_reset <= 1'b0;
       end
+      if (held_out_set) begin
+        status_held_out <= 1'b1;
+      end else if (status_clear && reg_wdata[6]) begin
+        status_held_out <= 1'b0;
+      end
     end
   end
 
@@ -171,7 +180,8 @@
       ADDR_ERASE_LIMIT: reg_rdata[7:0]           = erase_limit;
       ADDR_TRACK_SHIFT: reg_rdata[3:0]           = track_shift;
       ADDR_WCFG:        reg_rdata[11:0]          = {wshift, winit};
-      ADDR_STATUS:      reg_rdata[4:0]           = {mbist_fail, status_reset, status_range, filled, ap_usable};
+      ADDR_STATUS:      reg_rdata[6:0]           = {status_held_out, weight_applied, mbist_fail,
+                                                    status_reset, status_range, filled, ap_usable};
       ADDR_SELECT:      reg_rdata[SEL_W-1:0]     = sel;
       ADDR_FINE:        reg_rdata                = fine[FINE_W-1:2];
       ADDR_WEIGHT:      reg_rdata[WEIGHT_W-1:0]  = weight_in_use;
--- a/rtl/dc_pam4_slicer.sv
+++ b/rtl/dc_pam4_slicer.sv
@@ -27,7 +27,8 @@
   output logic [LANES-1:0]                    soft_valid,
   output logic [LANES-1:0]                    dec_valid,
   output logic [LANES-1:0][CODE_W-1:0]        dec_data,
-  output logic [GAIN_W-1:0]                   gain
+  output logic [GAIN_W-1:0]                   gain,
+  output logic                                third_lane
 );
 
   localparam int APERTURES    = 4;
@@ -247,6 +248,7 @@
   logic                               entry_write;
 
   assign entry_write = sweep_step == LAST_STEP;
+  assign third_lane  = $countones(next_symbol) > SLOTS;
 
   always_comb begin
     slot_next      = '0;
--- a/rtl/dc_ring_controller.sv
+++ b/rtl/dc_ring_controller.sv
@@ -39,6 +39,7 @@
   input  logic                  overflow,
   input  logic                  mbist_done,
   input  logic                  mbist_fail,
+  input  logic                  third_lane,
   input  logic [GAIN_W-1:0]     gain
 );
 
@@ -113,6 +114,7 @@
     .mbist_fail    (mbist_fail),
     .ap_usable     (ap_usable),
     .ref_index     (ref_index),
+    .third_lane    (third_lane),
     .gain          (gain)
   );
 
--- a/rtl/dc_top_regs.sv
+++ b/rtl/dc_top_regs.sv
@@ -31,6 +31,7 @@
   input  logic                  mbist_fail,
   input  logic [3:0]            ap_usable,
   input  logic [1:0]            ref_index,
+  input  logic                  third_lane,
   input  logic [GAIN_W-1:0]     gain
 );
 
@@ -124,12 +125,14 @@
   logic reset_flag;
   logic drop_flag;
   logic overflow_flag;
+  logic third_lane_flag;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      reset_flag    <= 1'b1;
-      drop_flag     <= 1'b0;
-      overflow_flag <= 1'b0;
+      reset_flag      <= 1'b1;
+      drop_flag       <= 1'b0;
+      overflow_flag   <= 1'b0;
+      third_lane_flag <= 1'b0;
     end else begin
       if (write_status && reg_wdata[0]) begin
         reset_flag <= 1'b0;
@@ -144,6 +147,11 @@
       end else if (write_status && reg_wdata[2]) begin
         overflow_flag <= 1'b0;
       end
+      if (third_lane) begin
+        third_lane_flag <= 1'b1;
+      end else if (write_status && reg_wdata[5]) begin
+        third_lane_flag <= 1'b0;
+      end
     end
   end
 
@@ -205,7 +213,7 @@
       ADDR_KI_SHIFT:   reg_rdata[4:0]  = ki_shift;
       ADDR_NCO_FREQ:   reg_rdata       = nco_freq;
       ADDR_TEST:       reg_rdata[0]    = mbist_request;
-      ADDR_STATUS:     reg_rdata       = {2'b00, ref_index, ap_usable, 3'b000,
+      ADDR_STATUS:     reg_rdata       = {2'b00, ref_index, ap_usable, 2'b00, third_lane_flag,
                                           mbist_fail, mbist_done, overflow_flag,
                                           drop_flag, reset_flag};
       ADDR_DROP_COUNT: reg_rdata       = drop_count;
--- a/rtl/dc_weighting.sv
+++ b/rtl/dc_weighting.sv
@@ -24,7 +24,8 @@
   output logic [LANES*WSMP_W-1:0]       wsmp_data,
   output logic                          wsmp_active,
   output logic [WSMP_W-1:0]             wsmp_amplitude,
-  output logic [WEIGHT_W-1:0]           wsmp_weight
+  output logic [WEIGHT_W-1:0]           wsmp_weight,
+  output logic                          weight_off
 );
 
   localparam int PRODUCT_W = INTERP_W + WEIGHT_W + 1;
@@ -46,6 +47,7 @@
 
   assign weight_join = weight != '0 && weight_held == '0;
   assign leave_cycle = (weight_join || settle_count != '0) && !reference && |(next_strobe & next_skip);
+  assign weight_off  = leave_cycle || weight == '0;
 
   // The multipliers take the weight from the port register, which the top
   // sums one edge ahead of these samples
--- a/rtl/maar_dc.sv
+++ b/rtl/maar_dc.sv
@@ -411,6 +411,7 @@
   logic [LANES-1:0][SOFT_W-1:0]      soft_symbol;
   logic [LANES-1:0]                  soft_valid;
   logic [GAIN_W-1:0]                 gain;
+  logic                              third_lane;
   logic                              overflow;
 
   dc_pam4_slicer #(
@@ -433,7 +434,8 @@
     .soft_valid     (soft_valid),
     .dec_valid      (dec_valid),
     .dec_data       (dec_data),
-    .gain           (gain)
+    .gain           (gain),
+    .third_lane     (third_lane)
   );
 
   dc_framer_link u_framer_link (
@@ -482,6 +484,7 @@
     .overflow          (overflow),
     .mbist_done        (mbist_done),
     .mbist_fail        (mbist_fail),
+    .third_lane        (third_lane),
     .gain              (gain)
   );
 
