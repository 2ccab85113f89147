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
  localparam int  FINE_W        = 18;
  localparam int  INTEGRATOR_W  = 19;
  localparam int  FINE_LIMIT    = 40960;
  localparam int  MAX_LATE      = 8;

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
  // Taps of both designs
  // ==========================================================================

  // Phase register (lane_shift, phase_mu) and window register (four samples,
  // mu') of every lane, the selector at the window's input, the tracker's
  // fine offset, the integrator that its step register takes and its hold
  logic [LANES*12-1:0]             phase_a       [APERTURES];
  logic [LANES*12-1:0]             phase_b       [APERTURES];
  logic [LANES*50-1:0]             window_a      [APERTURES];
  logic [LANES*50-1:0]             window_b      [APERTURES];
  logic signed [4:0]               selector_a    [APERTURES];
  logic signed [4:0]               selector_b    [APERTURES];
  logic signed [4:0]               tracker_sel_a [APERTURES];
  logic signed [4:0]               tracker_sel_b [APERTURES];
  logic signed [FINE_W-1:0]        fine_a        [APERTURES];
  logic signed [FINE_W-1:0]        fine_b        [APERTURES];
  logic signed [INTEGRATOR_W-1:0]  integrator_a  [APERTURES];
  logic signed [INTEGRATOR_W-1:0]  integrator_b  [APERTURES];
  logic                            holding_a     [APERTURES];
  logic                            holding_b     [APERTURES];

  `define APERTURE_TAPS(DUT, AP, SIDE) \
    assign selector_``SIDE[AP]    = DUT.u_ap``AP.u_window.sel; \
    assign tracker_sel_``SIDE[AP] = DUT.u_ap``AP.u_tracker.sel; \
    assign fine_``SIDE[AP]        = DUT.u_ap``AP.u_tracker.fine; \
    assign integrator_``SIDE[AP]  = DUT.u_ap``AP.u_tracker.f; \
    assign holding_``SIDE[AP]     = DUT.u_ap``AP.hold; \
    for (genvar k = 0; k < LANES; k++) begin : g_``DUT``_``AP`` \
      assign phase_``SIDE[AP][12*k +: 12]  = {DUT.u_ap``AP.g_lane[k].u_farrow.lane_shift, \
                                              DUT.u_ap``AP.g_lane[k].u_farrow.phase_mu}; \
      assign window_``SIDE[AP][50*k +: 50] = {DUT.u_ap``AP.lane_samples[40*k +: 40], \
                                              DUT.u_ap``AP.g_lane[k].u_farrow.mu0}; \
    end

  `APERTURE_TAPS(dut_a, 0, a)
  `APERTURE_TAPS(dut_a, 1, a)
  `APERTURE_TAPS(dut_a, 2, a)
  `APERTURE_TAPS(dut_a, 3, a)
  `APERTURE_TAPS(dut_b, 0, b)
  `APERTURE_TAPS(dut_b, 1, b)
  `APERTURE_TAPS(dut_b, 2, b)
  `APERTURE_TAPS(dut_b, 3, b)

  // ==========================================================================
  // Settings
  // ==========================================================================

  string loop_name     = "shared";
  int    aperture      = 0;
  int    shared_limit  = 18;
  int    delay_limit   = 20;
  int    late_fine     = 0;
  int    late_selector = 0;

  initial begin
    void'($value$plusargs("loop=%s", loop_name));
    void'($value$plusargs("aperture=%d", aperture));
    void'($value$plusargs("shared_limit=%d", shared_limit));
    void'($value$plusargs("delay_limit=%d", delay_limit));
    void'($value$plusargs("late_fine=%d", late_fine));
    void'($value$plusargs("late_selector=%d", late_selector));
  end

  // ==========================================================================
  // Lengthened delay loop
  // ==========================================================================

  // With +late_fine=N the fine offset reaches the phase registers N cycles
  // late, and with +late_selector=N the selector reaches the window N cycles
  // late, in every aperture of both designs. The loop itself is lengthened,
  // so a probe that reads it correctly must read N cycles more.
  logic signed [FINE_W-1:0] fine_line_a [APERTURES][MAX_LATE];
  logic signed [FINE_W-1:0] fine_line_b [APERTURES][MAX_LATE];
  logic signed [4:0]        sel_line_a  [APERTURES][MAX_LATE];
  logic signed [4:0]        sel_line_b  [APERTURES][MAX_LATE];
  logic signed [FINE_W-1:0] late_fine_a [APERTURES];
  logic signed [FINE_W-1:0] late_fine_b [APERTURES];
  logic signed [4:0]        late_sel_a  [APERTURES];
  logic signed [4:0]        late_sel_b  [APERTURES];

  always @(posedge clk) begin
    for (int ap = 0; ap < APERTURES; ap++) begin
      fine_line_a[ap][0] <= fine_a[ap];
      fine_line_b[ap][0] <= fine_b[ap];
      sel_line_a[ap][0]  <= tracker_sel_a[ap];
      sel_line_b[ap][0]  <= tracker_sel_b[ap];
      for (int n = 1; n < MAX_LATE; n++) begin
        fine_line_a[ap][n] <= fine_line_a[ap][n-1];
        fine_line_b[ap][n] <= fine_line_b[ap][n-1];
        sel_line_a[ap][n]  <= sel_line_a[ap][n-1];
        sel_line_b[ap][n]  <= sel_line_b[ap][n-1];
      end
    end
  end

  always_comb begin
    for (int ap = 0; ap < APERTURES; ap++) begin
      late_fine_a[ap] = fine_line_a[ap][late_fine > 0 ? late_fine - 1 : 0];
      late_fine_b[ap] = fine_line_b[ap][late_fine > 0 ? late_fine - 1 : 0];
      late_sel_a[ap]  = sel_line_a[ap][late_selector > 0 ? late_selector - 1 : 0];
      late_sel_b[ap]  = sel_line_b[ap][late_selector > 0 ? late_selector - 1 : 0];
    end
  end

  `define LATE_FORCES(DUT, AP, SIDE) \
    for (genvar k = 0; k < LANES; k++) begin : g_late_``DUT``_``AP`` \
      initial begin \
        #1.0; \
        if (late_fine > 0) \
          force DUT.u_ap``AP.g_lane[k].u_farrow.fine = late_fine_``SIDE[AP]; \
      end \
    end \
    initial begin \
      #1.0; \
      if (late_selector > 0) \
        force DUT.u_ap``AP.u_window.sel = late_sel_``SIDE[AP]; \
    end

  `LATE_FORCES(dut_a, 0, a)
  `LATE_FORCES(dut_a, 1, a)
  `LATE_FORCES(dut_a, 2, a)
  `LATE_FORCES(dut_a, 3, a)
  `LATE_FORCES(dut_b, 0, b)
  `LATE_FORCES(dut_b, 1, b)
  `LATE_FORCES(dut_b, 2, b)
  `LATE_FORCES(dut_b, 3, b)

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

  logic [4*10*LANES-1:0] impulse_word;

  // The force is released before edge 1, and the register keeps the impulse
  // until that edge loads it again, so the impulse stays one cycle.
  task automatic apply_impulse(input int ap);
    case (ap)
      0:       impulse_word = impulse(dut_a.u_ap0.lane_samples);
      1:       impulse_word = impulse(dut_a.u_ap1.lane_samples);
      2:       impulse_word = impulse(dut_a.u_ap2.lane_samples);
      default: impulse_word = impulse(dut_a.u_ap3.lane_samples);
    endcase
    case (ap)
      0:       force dut_b.u_ap0.u_window.lane_samples = impulse_word;
      1:       force dut_b.u_ap1.u_window.lane_samples = impulse_word;
      2:       force dut_b.u_ap2.u_window.lane_samples = impulse_word;
      default: force dut_b.u_ap3.u_window.lane_samples = impulse_word;
    endcase
    #1.0;
    case (ap)
      0:       release dut_b.u_ap0.u_window.lane_samples;
      1:       release dut_b.u_ap1.u_window.lane_samples;
      2:       release dut_b.u_ap2.u_window.lane_samples;
      default: release dut_b.u_ap3.u_window.lane_samples;
    endcase
  endtask

  // ==========================================================================
  // Integrator set at the step threshold
  // ==========================================================================

  // Once the correction has reached the tracker's integrator, both designs'
  // integrators are moved by the same amount, so that the one ahead in the
  // correction's direction sits exactly at the threshold and the other just
  // short of it. Only that design's step register then steps, and the
  // selector shows the step path beside the fine offset.
  logic signed [INTEGRATOR_W-1:0] deposit_a;
  logic signed [INTEGRATOR_W-1:0] deposit_b;

  task automatic set_threshold(input int ap);
    int difference;
    int target;
    difference = int'(integrator_b[ap]) - int'(integrator_a[ap]);
    target     = difference > 0 ? FINE_LIMIT : -FINE_LIMIT - 1;
    deposit_b  = INTEGRATOR_W'(target);
    deposit_a  = INTEGRATOR_W'(target - difference);
    case (ap)
      0:       begin force dut_a.u_ap0.u_tracker.f = deposit_a; force dut_b.u_ap0.u_tracker.f = deposit_b; end
      1:       begin force dut_a.u_ap1.u_tracker.f = deposit_a; force dut_b.u_ap1.u_tracker.f = deposit_b; end
      2:       begin force dut_a.u_ap2.u_tracker.f = deposit_a; force dut_b.u_ap2.u_tracker.f = deposit_b; end
      default: begin force dut_a.u_ap3.u_tracker.f = deposit_a; force dut_b.u_ap3.u_tracker.f = deposit_b; end
    endcase
    #0.5;
    case (ap)
      0:       begin release dut_a.u_ap0.u_tracker.f; release dut_b.u_ap0.u_tracker.f; end
      1:       begin release dut_a.u_ap1.u_tracker.f; release dut_b.u_ap1.u_tracker.f; end
      2:       begin release dut_a.u_ap2.u_tracker.f; release dut_b.u_ap2.u_tracker.f; end
      default: begin release dut_a.u_ap3.u_tracker.f; release dut_b.u_ap3.u_tracker.f; end
    endcase
  endtask

  // ==========================================================================
  // Loop cuts
  // ==========================================================================

  // Every tracker of both designs holds, so a phase change can come only
  // through the NCO
  task automatic cut_trackers();
    force dut_a.u_ap0.hold = 1'b1;
    force dut_a.u_ap1.hold = 1'b1;
    force dut_a.u_ap2.hold = 1'b1;
    force dut_a.u_ap3.hold = 1'b1;
    force dut_b.u_ap0.hold = 1'b1;
    force dut_b.u_ap1.hold = 1'b1;
    force dut_b.u_ap2.hold = 1'b1;
    force dut_b.u_ap3.hold = 1'b1;
  endtask

  // ==========================================================================
  // Measurement
  // ==========================================================================

  int first_phase    [APERTURES];
  int first_selector [APERTURES];
  int first_window   [APERTURES];
  int set_edge;

  task automatic give_up(input string message);
    $display("FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  function automatic string edge_text(input int edge_count);
    return edge_count < 0 ? "none" : $sformatf("%0d", edge_count);
  endfunction

  initial begin
    int    latency;
    int    limit;
    int    window_edge;
    string result;
    string detail;

    if (loop_name != "shared" && loop_name != "delay") begin
      give_up($sformatf("%s loop: no such loop", loop_name));
    end
    if (aperture < 0 || aperture >= APERTURES || late_fine < 0 || late_fine > MAX_LATE
        || late_selector < 0 || late_selector > MAX_LATE) begin
      give_up($sformatf("%s loop: aperture %0d or added delay %0d, %0d out of range",
                        loop_name, aperture, late_fine, late_selector));
    end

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
    if (phase_a != phase_b || window_a != window_b || selector_a != selector_b
        || integrator_a != integrator_b) begin
      give_up($sformatf("%s loop: the two designs part before the impulse", loop_name));
    end
    if (loop_name == "delay" && (holding_a[aperture] || holding_b[aperture])) begin
      give_up($sformatf("delay loop, aperture %0d: its tracker holds at the impulse", aperture));
    end

    // the impulse enters the window register at edge 0
    @(posedge clk);
    #1.0;
    if (loop_name == "shared")
      cut_trackers();
    foreach (first_phase[a]) begin
      first_phase[a]    = -1;
      first_selector[a] = -1;
      first_window[a]   = -1;
    end
    set_edge = -1;
    apply_impulse(aperture);
    for (int edge_count = 1; edge_count <= WATCH_CYCLES; edge_count++) begin
      @(posedge clk);
      #1.0;
      foreach (first_phase[a]) begin
        if (first_phase[a] < 0 && phase_a[a] != phase_b[a])
          first_phase[a] = edge_count;
        if (first_selector[a] < 0 && selector_a[a] != selector_b[a])
          first_selector[a] = edge_count;
        if (first_window[a] < 0 && window_a[a] != window_b[a])
          first_window[a] = edge_count;
      end
      if (loop_name == "delay" && set_edge < 0 && integrator_a[aperture] != integrator_b[aperture]) begin
        set_edge = edge_count;
        set_threshold(aperture);
      end
    end

    $display("first phase register change by aperture: %s %s %s %s",
             edge_text(first_phase[0]), edge_text(first_phase[1]),
             edge_text(first_phase[2]), edge_text(first_phase[3]));
    $display("first selector change by aperture: %s %s %s %s",
             edge_text(first_selector[0]), edge_text(first_selector[1]),
             edge_text(first_selector[2]), edge_text(first_selector[3]));
    $display("first window register change by aperture: %s %s %s %s",
             edge_text(first_window[0]), edge_text(first_window[1]),
             edge_text(first_window[2]), edge_text(first_window[3]));

    // The shared loop reaches every aperture's phase registers, and the
    // latest of them counts. The delay loop counts the later of its fine
    // offset and its selector step, and both must be seen.
    if (loop_name == "shared") begin
      latency     = 0;
      window_edge = 0;
      foreach (first_phase[a]) begin
        latency     = (first_phase[a] < 0 || latency < 0) ? -1 : (first_phase[a] > latency ? first_phase[a] : latency);
        window_edge = (first_window[a] < 0 || window_edge < 0) ? -1 : (first_window[a] > window_edge ? first_window[a] : window_edge);
      end
      limit  = shared_limit;
      detail = $sformatf("impulse at aperture %0d, window registers at %s", aperture, edge_text(window_edge));
      result = "shared loop";
    end else begin
      latency = (first_phase[aperture] < 0 || first_selector[aperture] < 0) ? -1
              : (first_phase[aperture] > first_selector[aperture] ? first_phase[aperture] : first_selector[aperture]);
      limit   = delay_limit;
      detail  = $sformatf("fine offset %s, selector step %s, window register %s, threshold set at edge %s",
                          edge_text(first_phase[aperture]), edge_text(first_selector[aperture]),
                          edge_text(first_window[aperture]), edge_text(set_edge));
      if (late_fine > 0 || late_selector > 0)
        detail = {detail, $sformatf(", added delay %0d to fine offset and %0d to selector", late_fine, late_selector)};
      result = $sformatf("delay loop, aperture %0d", aperture);
    end

    if (latency < 0) begin
      $display("FAIL %s: no change seen in %0d cycles, limit %0d (%s)", result, WATCH_CYCLES, limit, detail);
      $error("%s not measured", result);
    end else if (latency > limit) begin
      $display("FAIL %s: %0d cycles, limit %0d (%s)", result, latency, limit, detail);
      $error("%s latency above its limit", result);
    end else
      $display("PASS %s: %0d cycles, limit %0d (%s)", result, latency, limit, detail);
    $finish;
  end

endmodule
