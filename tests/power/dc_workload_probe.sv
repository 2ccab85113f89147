// ============================================================================
// dc_workload_probe.sv : SRAM, aperture and ring activity in the workload
// ============================================================================

`timescale 1ns/1ps

// Counting window from the plusargs
module dc_workload_window;

  real window_from_ns = -1.0;
  real window_to_ns   = -1.0;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", window_from_ns) ||
        !$value$plusargs("window_to_ns=%f", window_to_ns))
      $display("PROBE FAIL: no +window_from_ns and +window_to_ns");
  end

  function automatic bit inside_window();
    return $realtime > window_from_ns && $realtime <= window_to_ns;
  endfunction

endmodule

// Bound into every instance of the SRAM macro. A port acts at an edge where
// its memory enable and its write or read enable are high, on the BIST pins
// while BIST_EN is set.
module dc_sram_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_REN,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_REN
);

  longint edges_all     = 0;
  longint edges_window  = 0;
  longint writes_all    = 0;
  longint writes_window = 0;
  longint reads_all     = 0;
  longint reads_window  = 0;
  longint a_men_window  = 0;
  longint b_men_window  = 0;

  logic write_now;
  logic read_now;

  assign write_now = A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN) : (A_MEN && A_WEN);
  assign read_now  = B_BIST_EN ? (B_BIST_MEN && B_BIST_REN) : (B_MEN && B_REN);

  always @(posedge A_CLK) begin
    edges_all++;
    writes_all += (write_now === 1'b1);
    if (dc_workload_probe.window.inside_window()) begin
      edges_window++;
      writes_window += (write_now === 1'b1);
      a_men_window  += (A_MEN === 1'b1);
    end
  end

  always @(posedge B_CLK) begin
    reads_all += (read_now === 1'b1);
    if (dc_workload_probe.window.inside_window()) begin
      reads_window += (read_now === 1'b1);
      b_men_window += (B_MEN === 1'b1);
    end
  end

  // A_MEN and B_MEN alone are what the sign-off activity holds for the pins
  final
    $display("SRAM %m edges %0d %0d writes %0d %0d reads %0d %0d a_men %0d b_men %0d",
             edges_all, edges_window, writes_all, writes_window, reads_all, reads_window,
             a_men_window, b_men_window);

endmodule

// Bound into every partition. Counts the window's edges with a valid ADC
// word, with the aperture usable and joined, and the largest sample seen.
module dc_aperture_probe
  import dc_pkg::*;
(
  input logic                      clk,
  input logic                      adc_valid,
  input logic [LANES*SAMPLE_W-1:0] adc_data,
  input logic                      ap_usable,
  input logic                      ap_joined
);

  longint edges_window  = 0;
  longint valid_window  = 0;
  longint usable_window = 0;
  longint joined_window = 0;
  longint clipped       = 0;
  int     peak          = 0;

  always @(posedge clk) begin
    if (dc_workload_probe.window.inside_window()) begin
      edges_window++;
      valid_window  += (adc_valid === 1'b1);
      usable_window += (ap_usable === 1'b1);
      joined_window += (ap_joined === 1'b1);
      if (adc_valid === 1'b1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int sample;
          sample = int'($signed(adc_data[lane*SAMPLE_W +: SAMPLE_W]));
          if (sample < 0)
            sample = -sample;
          if (sample > peak)
            peak = sample;
          if (sample >= 511)
            clipped++;
        end
      end
    end
  end

  final
    $display("APERTURE %m edges %0d valid %0d usable %0d joined %0d peak %0d clipped %0d",
             edges_window, valid_window, usable_window, joined_window, peak, clipped);

endmodule

// Bound into the top. Counts ring_clk cycles from the first byte of a frame
// at ring_in to the first byte back at ring_out, for each addressed node, in
// the functional mode only. The host sends one frame at a time.
module dc_ring_probe (
  input logic       ring_clk,
  input logic       test_mode,
  input logic       ring_in_valid,
  input logic [7:0] ring_in_data,
  input logic       ring_out_valid
);

  localparam int NODES = 5;

  longint cycle      = 0;
  longint start      = -1;
  int     node       = 0;
  logic   in_before  = 1'b0;
  logic   out_before = 1'b0;
  int     frames  [NODES];
  int     fastest [NODES];
  int     slowest [NODES];

  initial begin
    for (int n = 0; n < NODES; n++) begin
      frames[n]  = 0;
      fastest[n] = 0;
      slowest[n] = 0;
    end
  end

  always @(posedge ring_clk) begin
    cycle++;
    if (test_mode !== 1'b0) begin
      start = -1;
    end else begin
      if (ring_in_valid === 1'b1 && !in_before) begin
        start = cycle;
        node  = int'(ring_in_data[6:4]);
      end
      if (ring_out_valid === 1'b1 && !out_before && start >= 0 && node < NODES) begin
        if (frames[node] == 0 || cycle - start < fastest[node])
          fastest[node] = int'(cycle - start);
        if (cycle - start > slowest[node])
          slowest[node] = int'(cycle - start);
        frames[node]++;
        start = -1;
      end
    end
    in_before  = ring_in_valid === 1'b1;
    out_before = ring_out_valid === 1'b1;
  end

  final
    for (int n = 0; n < NODES; n++)
      $display("RING node %0d frames %0d first byte in to first byte out %0d to %0d cycles",
               n, frames[n], fastest[n], slowest[n]);

endmodule

module dc_workload_probe;

  dc_workload_window window ();

  maar_dc_tb bench ();

  bind RM_IHPSG13_2P_512x16_c2_bm_bist dc_sram_probe sram_probe (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .B_CLK      (B_CLK),
    .B_MEN      (B_MEN),
    .B_REN      (B_REN),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_REN (B_BIST_REN)
  );

  bind maar_dc dc_ring_probe ring_probe (
    .ring_clk       (ring_clk),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid)
  );

  bind dc_aperture dc_aperture_probe aperture_probe (
    .clk       (clk),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .ap_usable (ap_usable),
    .ap_joined (ap_joined)
  );

endmodule
