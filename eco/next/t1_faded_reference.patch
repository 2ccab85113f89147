Finding T1: the reference steps to the next usable aperture after 2,048
cycles below the floor with no joined aperture carrying a level; for the
next base revision

--- a/rtl/dc_ring_controller.sv
+++ b/rtl/dc_ring_controller.sv
@@ -149,6 +149,11 @@
   logic [WSMP_W-1:0] strongest_level;
   logic [WSMP_W+1:0] reference_level;
   logic              reference_weak;
+  logic              others_usable;
+  logic              reference_faded;
+  logic [1:0]        next_usable;
+  logic [10:0]       faded_cycles;
+  logic              faded_step;
   logic [1:0]        ref_next;
 
   // The reference moves when it stops being usable, and then to an aperture
@@ -177,11 +182,39 @@
     reference_level = {wsmp_amplitude[ref_index], 2'b00};
     reference_weak  = reference_level < (WSMP_W + 2)'(strongest_level);
 
+    // A usable reference below the floor, with no joined aperture carrying
+    // a level, hands over in ring order once the timer runs out
+    next_usable = ref_index;
+    for (int offset = 3; offset >= 1; offset--) begin
+      if (ap_usable[2'(ref_index + 2'(offset))]) begin
+        next_usable = 2'(ref_index + 2'(offset));
+      end
+    end
+    others_usable   = next_usable != ref_index;
+    reference_faded = ap_usable[ref_index] && wsmp_amplitude[ref_index] == '0
+                   && strongest_level == '0 && others_usable;
+    faded_step      = reference_faded && (&faded_cycles);
+
     ref_next = ref_index;
     if (!ap_usable[ref_index]) begin
       ref_next = (|ap_joined) ? lowest_joined : lowest_usable;
     end else if (reference_weak) begin
       ref_next = strongest;
+    end else if (faded_step) begin
+      ref_next = next_usable;
+    end
+  end
+
+  // Cycles of a faded reference. The step comes at the 2,048th, about four
+  // estimator blocks, which leaves a new reference time to cross the floor
+  // with its second estimate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      faded_cycles <= '0;
+    end else if (!reference_faded || faded_step) begin
+      faded_cycles <= '0;
+    end else begin
+      faded_cycles <= faded_cycles + 1'b1;
     end
   end
 
