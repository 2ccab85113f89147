# ============================================================================
# 30_tb_survivor31.patch : estimator clock gate check in the review probes
# ============================================================================

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -344,6 +344,22 @@
 edge. The cuts are counted for each aperture and printed as
 ``weight_cuts``.
 
+Every run built with the review probes also checks the estimator's clock
+gate of each partition. Once an aperture has left use, its estimator's
+clock (``u_estimator.est_clk``, which the design must keep under this name)
+must have no edge from the 25th cycle out of use until the aperture is
+usable again or the core is reset. A block end in the last usable cycle
+keeps the estimator busy for 17 cycles. The cycles checked for each
+aperture and the edges found are printed as ``estimator_gate``. No port
+shows the gate, because while an aperture is out of use its estimator
+reaches the ports only through the usable flag or a weight of 0, and the
+restart clears it. A gate held open from the aperture's first use (the
+valid flag of the estimator's noise pair stage stuck at 1 in aperture 0)
+therefore survived the sign-off command's mutant run of release 1.4, and
+every output of the twelve judged runs is the same with it as without.
+With the review probes it fails ``workload``, ``handover`` and
+``join_leave`` (seeds 1 to 3), in which aperture 0 leaves use.
+
 In ``zero_weight`` the reference carries no signal for ten blocks. Its
 weight register must fall to 1 or 2 (``lowest_weight``), and its first cut
 is printed as ``first_cut``. A joined aperture other than the reference
--- a/tb/maar_dc_tb.sv
+++ b/tb/maar_dc_tb.sv
@@ -1055,6 +1055,9 @@
 
   task automatic finish_run();
     judge_phase();
+`ifdef DC_REVIEW_PROBES
+    report_gate_probe();
+`endif
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -3785,6 +3788,67 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Estimator clock gate
+  // --------------------------------------------------------------------------
+
+  // Once an aperture has left use, its estimator's clock must stop when the
+  // pipeline has drained and stay stopped until the aperture is usable
+  // again. No port shows the gate, since the estimator reaches the ports
+  // only through the usable flag or a weight of 0 while the aperture is out
+  // of use, and the restart clears it. A block end in the last usable cycle
+  // keeps the estimator busy for 17 cycles (the weigh flag through six
+  // stages, the divider's start and its nine steps), so the check starts in
+  // the 25th cycle out of use.
+  localparam int GATE_DRAIN = 24;
+
+  logic [3:0] estimator_edge  = 4'h0;
+  logic       core_reset_seen = 1'b0;
+  logic [3:0] used            = 4'h0;
+  int         out_of_use   [APERTURES] = '{0, 0, 0, 0};
+  longint     gate_checked [APERTURES] = '{0, 0, 0, 0};
+  longint     gate_misses  = 0;
+
+  always @(posedge dut.u_ap0.u_estimator.est_clk) estimator_edge[0] = 1'b1;
+  always @(posedge dut.u_ap1.u_estimator.est_clk) estimator_edge[1] = 1'b1;
+  always @(posedge dut.u_ap2.u_estimator.est_clk) estimator_edge[2] = 1'b1;
+  always @(posedge dut.u_ap3.u_estimator.est_clk) estimator_edge[3] = 1'b1;
+
+  // The gate opens during a core reset, so a pulse on rst_n shorter than a
+  // cycle must also restart the count.
+  always @(negedge rst_n)
+    core_reset_seen = 1'b1;
+
+  always @(negedge clk) begin
+    for (int a = 0; a < APERTURES; a++) begin
+      if (core_reset_seen || rst_n !== 1'b1) begin
+        used[a]       = 1'b0;
+        out_of_use[a] = 0;
+      end else if (dut.ap_usable[a] !== 1'b0) begin
+        used[a]       = 1'b1;
+        out_of_use[a] = 0;
+      end else if (used[a]) begin
+        out_of_use[a]++;
+        if (out_of_use[a] > GATE_DRAIN) begin
+          gate_checked[a]++;
+          if (estimator_edge[a]) begin
+            gate_misses++;
+            if (gate_misses <= 4)
+              fail($sformatf("aperture %0d: estimator clock edge %0d cycles after the aperture left use",
+                             a, out_of_use[a]));
+          end
+        end
+      end
+    end
+    estimator_edge  = 4'h0;
+    core_reset_seen = 1'b0;
+  end
+
+  task automatic report_gate_probe();
+    $display("FIGURE estimator_gate %0d %0d %0d %0d checked, %0d edges", gate_checked[0], gate_checked[1],
+             gate_checked[2], gate_checked[3], gate_misses);
+  endtask
+
   task automatic start_review_probes();
     weight_probe       = 1'b1;
     weight_rule_on     = 1'b1;
