// ============================================================================
// dc_latency_tb.sv : shared and delay loop latency probe
// ============================================================================

`timescale 1ns/1ps

module dc_latency_tb;

  // ==========================================================================
  // Clocks, stimulus and the two designs
  // ==========================================================================

  localparam real CLK_PERIOD_NS = 7.692;
  localparam int  APERTURES     = 4;
  localparam int  LANES         = 4;
  localparam int  IMPULSE_CYCLE = 3000;
  localparam int  WATCH_CYCLES  = 40;

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        adc_valid  = 1'b0;
  logic [39:0] adc_data   = '0;
  longint      cycle      = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // every aperture sees the same PAM4 stream at two samples a symbol
  longint unsigned state = 64'h2545_F491_4F6C_DD1D;

  always @(posedge clk) begin
    logic [9:0] level [2];
    for (int s = 0; s < 2; s++) begin
      state    = state ^ (state << 13);
      state    = state ^ (state >> 7);
      state    = state ^ (state << 17);
      level[s] = 10'((2 * int'(state[33:32]) - 3) * 110);
    end
    adc_valid <= #(CLK_PERIOD_NS / 4.0) rst_n;
    adc_data  <= #(CLK_PERIOD_NS / 4.0) {level[1], level[1], level[0], level[0]};
  end

  logic        frm_valid    [2];
  logic [15:0] frm_data     [2];
  logic        ring_valid   [2];
  logic [7:0]  ring_data    [2];
  logic        mbist_done   [2];
  logic        mbist_fail   [2];
  logic [15:0] scan_out     [2];

  maar_dc dut_a (
    .clk (clk), .rst_n (rst_n),
    .adc0_valid (adc_valid), .adc0_data (adc_data), .adc0_ovr (4'h0),
    .adc1_valid (adc_valid), .adc1_data (adc_data), .adc1_ovr (4'h0),
    .adc2_valid (adc_valid), .adc2_data (adc_data), .adc2_ovr (4'h0),
    .adc3_valid (adc_valid), .adc3_data (adc_data), .adc3_ovr (4'h0),
    .frm_valid (frm_valid[0]), .frm_ready (1'b1), .frm_data (frm_data[0]),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in_valid (1'b0), .ring_in_data (8'h00),
    .ring_out_valid (ring_valid[0]), .ring_out_data (ring_data[0]),
    .mbist_mode (1'b0), .mbist_start (1'b0), .mbist_done (mbist_done[0]), .mbist_fail (mbist_fail[0]),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0000), .scan_out (scan_out[0])
  );

  maar_dc dut_b (
    .clk (clk), .rst_n (rst_n),
    .adc0_valid (adc_valid), .adc0_data (adc_data), .adc0_ovr (4'h0),
    .adc1_valid (adc_valid), .adc1_data (adc_data), .adc1_ovr (4'h0),
    .adc2_valid (adc_valid), .adc2_data (adc_data), .adc2_ovr (4'h0),
    .adc3_valid (adc_valid), .adc3_data (adc_data), .adc3_ovr (4'h0),
    .frm_valid (frm_valid[1]), .frm_ready (1'b1), .frm_data (frm_data[1]),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in_valid (1'b0), .ring_in_data (8'h00),
    .ring_out_valid (ring_valid[1]), .ring_out_data (ring_data[1]),
    .mbist_mode (1'b0), .mbist_start (1'b0), .mbist_done (mbist_done[1]), .mbist_fail (mbist_fail[1]),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0000), .scan_out (scan_out[1])
  );

  // ==========================================================================
  // Phase registers of both designs
  // ==========================================================================

  // lane_shift and phase_mu of every lane, one word a partition
  logic [LANES*12-1:0] phase_a [APERTURES];
  logic [LANES*12-1:0] phase_b [APERTURES];

  `define PHASE_TAP(DUT, AP, ARRAY) \
    for (genvar k = 0; k < LANES; k++) begin : g_``DUT``_``AP`` \
      assign ARRAY[AP][12*k +: 12] = {DUT.u_ap``AP.g_lane[k].u_farrow.lane_shift, \
                                      DUT.u_ap``AP.g_lane[k].u_farrow.phase_mu}; \
    end

  `PHASE_TAP(dut_a, 0, phase_a)
  `PHASE_TAP(dut_a, 1, phase_a)
  `PHASE_TAP(dut_a, 2, phase_a)
  `PHASE_TAP(dut_a, 3, phase_a)
  `PHASE_TAP(dut_b, 0, phase_b)
  `PHASE_TAP(dut_b, 1, phase_b)
  `PHASE_TAP(dut_b, 2, phase_b)
  `PHASE_TAP(dut_b, 3, phase_b)

  // ==========================================================================
  // Impulse into one window register
  // ==========================================================================

  // Each sample is pushed to the far end of its range, so that the change
  // outlives the fine offset's truncation into the phase.
  function automatic logic [4*10*LANES-1:0] impulse(input logic [4*10*LANES-1:0] samples);
    for (int i = 0; i < 4 * LANES; i++)
      samples[10 * i +: 10] = samples[10 * i + 9] ? 10'sd511 : -10'sd512;
    return samples;
  endfunction

  task automatic apply_impulse(input int aperture);
    case (aperture)
      0: begin
        force dut_b.u_ap0.lane_samples = impulse(dut_a.u_ap0.lane_samples);
        @(posedge clk);
        #1.0;
        release dut_b.u_ap0.lane_samples;
      end
      1: begin
        force dut_b.u_ap1.lane_samples = impulse(dut_a.u_ap1.lane_samples);
        @(posedge clk);
        #1.0;
        release dut_b.u_ap1.lane_samples;
      end
      2: begin
        force dut_b.u_ap2.lane_samples = impulse(dut_a.u_ap2.lane_samples);
        @(posedge clk);
        #1.0;
        release dut_b.u_ap2.lane_samples;
      end
      default: begin
        force dut_b.u_ap3.lane_samples = impulse(dut_a.u_ap3.lane_samples);
        @(posedge clk);
        #1.0;
        release dut_b.u_ap3.lane_samples;
      end
    endcase
  endtask

  // ==========================================================================
  // Measurement
  // ==========================================================================

  string loop_name    = "shared";
  int    aperture     = 0;
  int    shared_limit = 18;
  int    delay_limit  = 20;
  int    first_change [APERTURES];

  initial begin
    int latency;
    int limit;
    void'($value$plusargs("loop=%s", loop_name));
    void'($value$plusargs("aperture=%d", aperture));
    void'($value$plusargs("shared_limit=%d", shared_limit));
    void'($value$plusargs("delay_limit=%d", delay_limit));

    // The delay loop is timed with the loop filter cut in both designs and
    // the reference moved off the aperture, so that only its tracker acts.
    if (loop_name == "delay") begin
      force dut_a.u_loop_filter.loop_filter = '0;
      force dut_b.u_loop_filter.loop_filter = '0;
      force dut_a.ref_index = 2'((aperture + 1) % APERTURES);
      force dut_b.ref_index = 2'((aperture + 1) % APERTURES);
    end

    repeat (20) @(posedge clk);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (IMPULSE_CYCLE) @(posedge clk);
    if (phase_a != phase_b) begin
      $display("ERROR the two designs part before the impulse");
      $display("LATENCY FAIL");
      $finish;
    end

    // the impulse enters the window register at edge 0
    @(posedge clk);
    #1.0;
    foreach (first_change[a])
      first_change[a] = -1;
    fork
      apply_impulse(aperture);
      for (int edge_count = 1; edge_count <= WATCH_CYCLES; edge_count++) begin
        @(posedge clk);
        #1.0;
        foreach (first_change[a])
          if (first_change[a] < 0 && phase_a[a] != phase_b[a])
            first_change[a] = edge_count;
      end
    join

    if (loop_name == "shared") begin
      latency = 0;
      foreach (first_change[a])
        latency = (first_change[a] < 0 || latency < 0) ? -1 : (first_change[a] > latency ? first_change[a] : latency);
      limit = shared_limit;
    end else begin
      latency = first_change[aperture];
      limit   = delay_limit;
    end
    $display("first phase change by partition: %0d %0d %0d %0d",
             first_change[0], first_change[1], first_change[2], first_change[3]);
    $display("%s loop, impulse at aperture %0d: %0d cycles, limit %0d", loop_name, aperture, latency, limit);
    if (latency < 0 || latency > limit) begin
      $error("%s loop latency above its limit", loop_name);
      $display("LATENCY FAIL");
    end
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
