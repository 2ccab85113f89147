// ============================================================================
// dc_review5_tb.sv : erasure, level and slot runs around the bench
// ============================================================================

`timescale 1ns/1ps

module dc_review5_tb;

  import dc_tb_pkg::*;

  maar_dc_tb bench ();

  localparam int APS       = 4;
  localparam int LANE_N    = 4;
  localparam int TAG_DELAY = 5;
  localparam int GROUPS    = 6;

  // release 1.3's window after a join, which the runs still track
  localparam int JOIN_WINDOW = 255;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string  case_name   = "none";
  logic   rule_off    = 1'b0;
  int     watched     = 0;
  int     trigger     = 0;
  int     inject_mask = 0;
  int     window      = 248;
  int     every       = 16;
  longint after       = 2500;
  real    amps  [APS];
  real    sigmas [APS];
  int     cut_ap      = -1;
  longint cut_at      = -1;
  int     cut_len     = 1500;
  longint step_cycle  = -1;
  int     step_ap     = 0;
  real    step_amp    = 0.0;
  longint gap_cycle   = -1;
  real    ovr_rate    = 0.0;
  logic   scintillate = 1'b0;
  logic   label_skew  = 1'b0;
  logic   third_stuck = 1'b0;
  longint norm_stuck  = -1;

  function automatic void read_channel();
    string text;
    amps   = '{-1.0, -1.0, -1.0, -1.0};
    sigmas = '{-1.0, -1.0, -1.0, -1.0};
    if ($value$plusargs("amps=%s", text))
      void'($sscanf(text, "%f,%f,%f,%f", amps[0], amps[1], amps[2], amps[3]));
    if ($value$plusargs("sigmas=%s", text))
      void'($sscanf(text, "%f,%f,%f,%f", sigmas[0], sigmas[1], sigmas[2], sigmas[3]));
  endfunction

  initial begin
    string text;
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("rule=%s", text))
      rule_off = (text == "off");
    void'($value$plusargs("watch=%d", watched));
    if ($value$plusargs("trigger=%s", text))
      trigger = (text == "level") ? 1 : 0;
    void'($value$plusargs("inject=%d", inject_mask));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("every=%d", every));
    void'($value$plusargs("after=%d", after));
    void'($value$plusargs("cut=%d", cut_ap));
    void'($value$plusargs("cut_at=%d", cut_at));
    void'($value$plusargs("cut_len=%d", cut_len));
    void'($value$plusargs("step_cycle=%d", step_cycle));
    void'($value$plusargs("step_ap=%d", step_ap));
    void'($value$plusargs("step_amp=%f", step_amp));
    void'($value$plusargs("gap_cycle=%d", gap_cycle));
    void'($value$plusargs("ovr_rate=%f", ovr_rate));
    if ($value$plusargs("scint=%s", text))
      scintillate = (text == "1");
    if ($value$plusargs("label_skew=%s", text))
      label_skew = (text == "1");
    if ($value$plusargs("third_stuck=%s", text))
      third_stuck = (text == "1");
    void'($value$plusargs("norm_stuck=%d", norm_stuck));
    read_channel();

    // the bench's run sets its channel at time zero, so this follows it
    #1;
    for (int a = 0; a < APS; a++) begin
      if (amps[a] >= 0.0)
        bench.amplitude[a] = amps[a];
      if (sigmas[a] >= 0.0)
        bench.noise_sigma[a] = sigmas[a];
    end
    $display("REVIEW5 case %s, rule %s, amplitudes %0.0f %0.0f %0.0f %0.0f, noise %0.1f %0.1f %0.1f %0.1f",
             case_name, rule_off ? "off" : "on", bench.amplitude[0], bench.amplitude[1],
             bench.amplitude[2], bench.amplitude[3], bench.noise_sigma[0], bench.noise_sigma[1],
             bench.noise_sigma[2], bench.noise_sigma[3]);

    // The design has no leave rule, so a run with the rule off is the same
    // run as with it on. Each pair is kept so that both halves still match.
    if (rule_off)
      $display("REVIEW5 rule off: the design has no leave rule, the run is the same as with the rule on");
    if (inject_mask != 0 || gap_cycle >= 0 || label_skew)
      bench.stop_exact("skips forced inside the design");
    if (norm_stuck >= 0)
      bench.stop_exact("normalized samples forced");
  end

  // ==========================================================================
  // Aperture probes
  // ==========================================================================

  // Release 1.3's rule is tracked here from the weights and the reference
  // index: a join is the weight in use leaving 0, the window runs for
  // JOIN_WINDOW cycles after it, and a strobed skipped interpolant entering
  // the weighting of a non-reference aperture in it would have taken the
  // aperture out of the sum for that cycle.
  logic [LANE_N-1:0] strobe_skip [APS];
  logic              would_leave [APS];
  logic              in_window   [APS];
  logic              rise        [APS];
  logic              reference   [APS];
  logic              out_of_sum  [APS];
  logic              active      [APS];
  logic [LANE_N-1:0] erased      [APS];
  int                level       [APS];
  int                wsel        [APS];
  int                wsel_before [APS] = '{0, 0, 0, 0};
  int                settle      [APS] = '{0, 0, 0, 0};
  int                port_weight [APS];
  int                fine        [APS];
  int                ref_before  = 0;

`define R5_SAMPLE(n) \
    n: begin \
      strobe_skip[n] = bench.dut.u_ap``n.u_weighting.next_strobe & bench.dut.u_ap``n.u_weighting.next_skip; \
      active[n]      = bench.dut.u_ap``n.wsmp_active; \
      erased[n]      = bench.dut.u_ap``n.wsmp_erased; \
      port_weight[n] = int'(bench.dut.u_ap``n.wsmp_weight); \
      level[n]       = int'(bench.dut.u_ap``n.wsmp_amplitude); \
      wsel[n]        = int'(bench.dut.u_ap``n.weight_in_use); \
      fine[n]        = int'(bench.dut.u_ap``n.fine); \
    end

  task automatic sample_aperture(input int a);
    case (a)
      `R5_SAMPLE(0)
      `R5_SAMPLE(1)
      `R5_SAMPLE(2)
      `R5_SAMPLE(3)
    endcase
    rise[a]        = wsel[a] != 0 && wsel_before[a] == 0;
    in_window[a]   = settle[a] != 0;
    reference[a]   = ref_before == a;
    would_leave[a] = (rise[a] || in_window[a]) && !reference[a] && |strobe_skip[a];
    out_of_sum[a]  = port_weight[a] == 0 && wsel_before[a] != 0;
  endtask

  // the window and weight as the edge after this sample leaves them
  task automatic advance_aperture(input int a);
    if (rise[a])
      settle[a] = JOIN_WINDOW;
    else if (settle[a] != 0)
      settle[a]--;
    wsel_before[a] = wsel[a];
  endtask

  // Skips are forced on the interpolators' window registers, so that they
  // reach the weighting five edges later and not after the elastic buffer
`define R5_SKIP(n, k) \
      if (lanes[k]) force bench.dut.u_ap``n.g_lane[k].u_farrow.window_skip = 1'b1; \
      else release bench.dut.u_ap``n.g_lane[k].u_farrow.window_skip;

`define R5_SKIPS(n) \
    n: begin \
      `R5_SKIP(n, 0) \
      `R5_SKIP(n, 1) \
      `R5_SKIP(n, 2) \
      `R5_SKIP(n, 3) \
    end

  task automatic force_skips(input int a, input logic [LANE_N-1:0] lanes);
    case (a)
      `R5_SKIPS(0)
      `R5_SKIPS(1)
      `R5_SKIPS(2)
      `R5_SKIPS(3)
    endcase
  endtask

  // ==========================================================================
  // Symbol groups
  // ==========================================================================

  // 0 no skip in the lane, 1 the watched aperture would leave, 2 it would
  // leave and an injected aperture is erased in the lane, 3 an injected
  // aperture erased outside such a cycle, 4 the watched aperture erased
  // outside it, 5 any other aperture erased
  string group_name [GROUPS] = '{"clean", "leave", "leave_erased", "erased", "self_erased", "other_erased"};

  typedef struct {
    logic signed [7:0] value;
    int                group;
  } tagged_t;

  tagged_t queue [$];
  int      tags   [TAG_DELAY][LANE_N];

  longint group_symbols [GROUPS];
  longint group_errors  [GROUPS];
  longint outer_count   [GROUPS];
  real    outer_sum     [GROUPS];
  longint inner_count   [GROUPS];
  real    inner_sum     [GROUPS];
  real    square_sum    [GROUPS];
  longint beat_mismatch = 0;

  function automatic int lane_group(input int k);
    logic other;
    logic own;
    other = 1'b0;
    for (int a = 0; a < APS; a++)
      if (a != watched && inject_mask[a] && strobe_skip[a][k] && wsel[a] != 0)
        other = 1'b1;
    own = strobe_skip[watched][k] && wsel[watched] != 0;
    if (would_leave[watched])
      return other ? 2 : 1;
    if (other)
      return 3;
    if (own)
      return 4;
    for (int a = 0; a < APS; a++)
      if (strobe_skip[a][k] && wsel[a] != 0)
        return 5;
    return 0;
  endfunction

  function automatic void score(input tagged_t symbol, input int level_sent);
    int  g;
    real magnitude;
    g = symbol.group;
    if (g < 0)
      return;
    group_symbols[g]++;
    if (level_of_soft(symbol.value) != level_sent)
      group_errors[g]++;
    magnitude = real'((symbol.value < 0) ? -int'(symbol.value) : int'(symbol.value));
    if (level_sent == 3 || level_sent == -3) begin
      outer_count[g]++;
      outer_sum[g] += magnitude;
    end else begin
      inner_count[g]++;
      inner_sum[g] += magnitude;
    end
    square_sum[g] += (real'(symbol.value) - 32.0 * real'(level_sent)) ** 2;
  endfunction

  // ==========================================================================
  // Loop and tracker figures
  // ==========================================================================

  longint loop_count = 0;
  real    error_square = 0.0;
  real    filter_sum = 0.0;
  real    filter_square = 0.0;
  real    fine_sum    [APS];
  real    fine_square [APS];
  int     fine_low    [APS];
  int     fine_high   [APS];
  longint window_cycles [APS];
  longint leave_cycles  [APS];
  longint leave_chances [APS];
  longint kept_erased   [APS];
  longint after_cycles  = 0;
  longint empty_weight  = 0;
  longint lost_symbols  = 0;
  longint triggers      = 0;
  longint bursts        = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      group_symbols[g] = 0;
      group_errors[g]  = 0;
      outer_count[g]   = 0;
      outer_sum[g]     = 0.0;
      inner_count[g]   = 0;
      inner_sum[g]     = 0.0;
      square_sum[g]    = 0.0;
    end
    for (int a = 0; a < APS; a++) begin
      fine_sum[a]      = 0.0;
      fine_square[a]   = 0.0;
      fine_low[a]      = 1 << 30;
      fine_high[a]     = -(1 << 30);
      window_cycles[a] = 0;
      leave_cycles[a]  = 0;
      leave_chances[a] = 0;
      kept_erased[a]   = 0;
    end
    for (int d = 0; d < TAG_DELAY; d++)
      for (int k = 0; k < LANE_N; k++)
        tags[d][k] = -1;
  end

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  longint trigger_at  = -1;
  longint last_beats  = 0;
  int     last_level  = -1;
  int     burst_lane  = 0;
  longint gap_started = -1;
  int     gap_reference = -1;
  logic [15:0] beat_seen = '0;

  always @(posedge bench.clk)
    if (bench.frm_valid && bench.frm_ready)
      beat_seen = bench.frm_data;

  logic [1:0] reference_seen = 2'd0;
  logic [3:0] joined_seen    = 4'h0;

  // skipped lanes of a would-leave cycle, two edges before the weighting's
  // register shows them
  logic [LANE_N-1:0] leave_lanes [2][APS];

  initial
    for (int d = 0; d < 2; d++)
      for (int a = 0; a < APS; a++)
        leave_lanes[d][a] = '0;

  always @(negedge bench.clk) begin
    if (bench.rst_n === 1'b1 && (bench.dut.ref_index !== reference_seen || bench.dut.ap_joined !== joined_seen))
      $display("REVIEW5 cycle %0d: reference %0d, joined %04b, weights %0d %0d %0d %0d", bench.cycle,
               bench.dut.ref_index, bench.dut.ap_joined, bench.dut.u_ap0.weight_in_use,
               bench.dut.u_ap1.weight_in_use, bench.dut.u_ap2.weight_in_use, bench.dut.u_ap3.weight_in_use);
    reference_seen = bench.dut.ref_index;
    joined_seen    = bench.dut.ap_joined;
  end

  always @(negedge bench.clk) begin
    longint cycle;
    logic   tracking;
    logic [LANE_N-1:0] lanes;
    cycle    = bench.cycle;
    tracking = int'(bench.check_state) == 2;

    for (int a = 0; a < APS; a++)
      sample_aperture(a);

    // A would-leave cycle must keep the aperture in the sum with its
    // skipped lanes flagged erased, two edges later at the north edge.
    for (int a = 0; a < APS; a++) begin
      if (leave_lanes[1][a] != '0 && bench.rst_n === 1'b1 && tracking && cycle >= after) begin
        leave_chances[a]++;
        if (active[a] && (erased[a] & leave_lanes[1][a]) == leave_lanes[1][a])
          kept_erased[a]++;
      end
      leave_lanes[1][a] = leave_lanes[0][a];
      leave_lanes[0][a] = would_leave[a] ? strobe_skip[a] : '0;
    end

    // soft symbols that the packer takes at the next edge, tagged from the
    // weighting inputs of four edges before their slicer register
    for (int k = 0; k < LANE_N; k++) begin
      if (bench.dut.soft_valid[k] && bench.dut.any_usable) begin
        tagged_t symbol;
        symbol.value  = $signed(bench.dut.soft_symbol[k]);
        symbol.group = tags[TAG_DELAY - 1][k];
        queue.push_back(symbol);
      end
    end
    for (int d = TAG_DELAY - 1; d > 0; d--)
      tags[d] = tags[d - 1];
    for (int k = 0; k < LANE_N; k++)
      tags[0][k] = lane_group(k);

    // a beat taken at the last edge carries the two oldest symbols
    if (bench.rst_n !== 1'b1) begin
      queue.delete();
    end else if (bench.design_beats != last_beats && queue.size() >= 2) begin
      tagged_t first;
      tagged_t second;
      first  = queue.pop_front();
      second = queue.pop_front();
      if ({second.value, first.value} !== beat_seen)
        beat_mismatch++;
      if (tracking && cycle >= after) begin
        score(first, bench.tx_symbol(bench.expected_symbol - 2));
        score(second, bench.tx_symbol(bench.expected_symbol - 1));
      end
    end
    last_beats = bench.design_beats;

    // loops and trackers after lock
    if (tracking && cycle >= after) begin
      real filter_value;
      loop_count++;
      error_square += real'(bench.dut.timing_error) ** 2;
      filter_value  = real'(bench.dut.loop_filter);
      filter_sum   += filter_value;
      filter_square += filter_value ** 2;
      for (int a = 0; a < APS; a++) begin
        fine_sum[a]    += real'(fine[a]);
        fine_square[a] += real'(fine[a]) ** 2;
        fine_low[a]     = (fine[a] < fine_low[a]) ? fine[a] : fine_low[a];
        fine_high[a]    = (fine[a] > fine_high[a]) ? fine[a] : fine_high[a];
      end
    end
    if (tracking && cycle >= after && bench.rst_n === 1'b1) begin
      after_cycles++;
      for (int a = 0; a < APS; a++) begin
        if (in_window[a])
          window_cycles[a]++;
        if (out_of_sum[a])
          leave_cycles[a]++;
      end
      if (bench.dut.ap_usable != 4'h0 && bench.dut.wsmp_weight == '0)
        empty_weight++;
      for (int k = 0; k < LANE_N; k++)
        if (bench.dut.comb_valid[k] && bench.dut.comb_ontime[k] && bench.dut.comb_empty[k])
          lost_symbols++;
    end

    // triggers and forced skips
    for (int a = 0; a < APS; a++)
      advance_aperture(a);
    ref_before = int'(bench.dut.ref_index);

    if (trigger == 0 && rise[watched] && cycle >= after) begin
      trigger_at = cycle;
      triggers++;
    end
    if (trigger == 1 && level[watched] != last_level && last_level >= 0 && cycle >= after) begin
      trigger_at = cycle;
      triggers++;
    end
    last_level = level[watched];

    lanes = '0;
    if (trigger_at >= 0 && cycle - trigger_at < window && (cycle - trigger_at) % every == every / 2) begin
      lanes      = LANE_N'(1) << burst_lane;
      burst_lane = (burst_lane + 1) % LANE_N;
      bursts++;
    end
    for (int a = 0; a < APS; a++) begin
      logic [LANE_N-1:0] random_lanes;
      random_lanes = '0;
      if (ovr_rate > 0.0 && cycle >= after)
        for (int k = 0; k < LANE_N; k++)
          if ($urandom_range(0, 999999) < int'(ovr_rate * 1.0e6))
            random_lanes[k] = 1'b1;
      if (inject_mask[a] || ovr_rate > 0.0)
        force_skips(a, (inject_mask[a] ? lanes : '0) | random_lanes);
    end

    // a long gap takes the watched aperture out, so that it joins again
    if (cut_ap >= 0 && cycle == cut_at) begin
      bench.gap[cut_ap] = 1'b1;
      $display("REVIEW5 cycle %0d: aperture %0d cut off for %0d words", cycle, cut_ap, cut_len);
    end
    if (cut_ap >= 0 && cycle == cut_at + cut_len)
      bench.gap[cut_ap] = 1'b0;

    // Reference loss with skips on every other aperture. Release 1.3 also
    // forced their windows open here, and there is no window to force now.
    if (gap_cycle >= 0 && cycle == gap_cycle) begin
      gap_reference = int'(bench.dut.ref_index);
      gap_started   = cycle;
      bench.gap[gap_reference] = 1'b1;
      $display("REVIEW5 cycle %0d: reference %0d cut off", cycle, gap_reference);
    end
    if (gap_started >= 0) begin
      if (cycle - gap_started == 1500)
        bench.gap[gap_reference] = 1'b0;
      for (int a = 0; a < APS; a++) begin
        if (a != gap_reference) begin
          logic open;
          open = (cycle - gap_started) >= 100 && (cycle - gap_started) < 400;
          force_skips(a, open ? LANE_N'(1) << (cycle % LANE_N) : '0);
        end
      end
    end

    if (label_skew && cycle >= after && cycle < after + 20)
      force bench.dut.u_ap1.nco_ontime_q = bench.dut.u_ap1.nco_strobe_q & ~bench.dut.u_ap0.nco_ontime_q;
    else if (label_skew && cycle == after + 20)
      release bench.dut.u_ap1.nco_ontime_q;
  end

  // Skewed labels: the host reads the top STATUS over the ring after the
  // skew, while the bench's run waits, and the judge takes third_lane from
  // it. The bad run holds the flag clear.
  initial begin
    logic [15:0] value;
    #1;
    if (label_skew) begin
      if (third_stuck)
        force bench.dut.u_ring_controller.u_regs.third_lane_flag = 1'b0;
      wait (bench.cycle >= after + 200);
      bench.ring_read(TOP_NODE, TOP_STATUS, value);
      $display("REVIEW5 third_lane STATUS %04h flag %0d read at cycle %0d", value, value[TOP_STATUS_THIRD],
               bench.cycle);
    end
  end

  // ==========================================================================
  // Normalized samples against the lane levels
  // ==========================================================================

  // Each lane's sum and level are formed here from the partitions' ports at
  // their north-edge register, and the normalized lane two edges later must
  // be 110 times the one over the other, after the saturation of the
  // shifted lane sum. It may lie 2% and LEVEL_LSB below or 2% above, where
  // LEVEL_LSB holds the truncation of the product and that of the shifted
  // lane sum for a level of 2048 or more (at most 220 / 2048). A lane
  // without a level must equal the weight-sum normalization exactly, with
  // the weights of an edge before.
  localparam int  LEVEL_LAG = 2;
  localparam real LEVEL_LSB = 1.0 + 220.0 / 2048.0;

  int     lane_sums   [LEVEL_LAG][LANE_N];
  int     lane_levels [LEVEL_LAG][LANE_N];
  int     lane_weight [LEVEL_LAG];
  int     weight_before  = 0;
  int     level_history  = 0;
  longint level_compared = 0;
  longint level_levelled = 0;
  longint level_misses   = 0;
  longint level_measured = 0;
  real    level_worst    = 0.0;
  real    level_error    = 0.0;

  function automatic real absolute(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int weight_normalized(input int lane_sum, input int weights);
    int     exponent;
    int     mantissa;
    int     reciprocal;
    int     shift;
    longint value;
    if (weights == 0) begin
      reciprocal = 128;
      shift      = 11;
    end else begin
      exponent = 0;
      for (int b = 0; b < 10; b++)
        if (weights[b])
          exponent = b;
      mantissa   = (exponent >= 6) ? weights >> (exponent - 6) : weights << (6 - exponent);
      reciprocal = 8192 / mantissa;
      shift      = exponent + 3;
    end
    value = (longint'(lane_sum) * longint'(reciprocal)) >>> shift;
    return (value > 4095) ? 4095 : (value < -4096) ? -4096 : int'(value);
  endfunction

  function automatic real level_normalized(input int lane_sum, input int lane_level);
    int  exponent;
    real scale;
    real shifted;
    real value;
    exponent = 0;
    for (int b = 0; b < 17; b++)
      if (lane_level[b])
        exponent = b;
    scale   = 2.0 ** (10 - exponent);
    shifted = real'(lane_sum) * scale;
    shifted = (shifted > 32767.0) ? 32767.0 : (shifted < -32768.0) ? -32768.0 : shifted;
    value   = 110.0 * shifted / (real'(lane_level) * scale);
    return (value > 4095.0) ? 4095.0 : (value < -4096.0) ? -4096.0 : value;
  endfunction

  always @(negedge bench.clk) begin
    int   sum;
    int   present;
    int   actual;
    real  expected;
    real  error;
    logic miss;
    if (bench.rst_n !== 1'b1) begin
      level_history = 0;
    end else begin
      if (level_history >= LEVEL_LAG) begin
        for (int k = 0; k < LANE_N; k++) begin
          actual = int'($signed(bench.dut.norm_data[k]));
          level_compared++;
          if (lane_levels[LEVEL_LAG - 1][k] == 0) begin
            expected = real'(weight_normalized(lane_sums[LEVEL_LAG - 1][k], lane_weight[LEVEL_LAG - 1]));
            miss     = real'(actual) != expected;
          end else begin
            level_levelled++;
            expected = level_normalized(lane_sums[LEVEL_LAG - 1][k], lane_levels[LEVEL_LAG - 1][k]);
            miss     = real'(actual) > expected + 0.02 * absolute(expected)
                       || real'(actual) < expected - 0.02 * absolute(expected) - LEVEL_LSB;
            if (absolute(expected) >= 64.0) begin
              error        = 100.0 * absolute(real'(actual) - expected) / absolute(expected);
              level_error += error;
              level_worst  = (error > level_worst) ? error : level_worst;
              level_measured++;
            end
          end
          if (miss) begin
            level_misses++;
            if (level_misses <= 4)
              $display("REVIEW5 cycle %0d: lane %0d normalized %0d, expected %0.1f from lane sum %0d, level %0d, weight sum %0d",
                       bench.cycle, k, actual, expected, lane_sums[LEVEL_LAG - 1][k],
                       lane_levels[LEVEL_LAG - 1][k], lane_weight[LEVEL_LAG - 1]);
          end
        end
      end

      for (int d = LEVEL_LAG - 1; d > 0; d--) begin
        lane_sums[d]   = lane_sums[d - 1];
        lane_levels[d] = lane_levels[d - 1];
        lane_weight[d] = lane_weight[d - 1];
      end
      for (int k = 0; k < LANE_N; k++) begin
        sum     = 0;
        present = 0;
        for (int a = 0; a < APS; a++) begin
          sum += int'($signed(bench.dut.wsmp_data[a][k]));
          if (bench.dut.wsmp_active[a] && !bench.dut.wsmp_erased[a][k])
            present += int'(bench.dut.wsmp_amplitude[a]);
        end
        lane_sums[0][k]   = sum;
        lane_levels[0][k] = present;
      end
      lane_weight[0] = weight_before;
      level_history++;
    end
    weight_before = 0;
    for (int a = 0; a < APS; a++)
      weight_before += int'(bench.dut.wsmp_weight[a]);
  end

  // a stuck normalized bus, which the comparison above must catch
  initial begin
    #2;
    if (norm_stuck >= 0) begin
      wait (bench.cycle >= norm_stuck);
      @(negedge bench.clk);
      $display("REVIEW5 cycle %0d: normalized samples held at 0 for 50 cycles", bench.cycle);
      force bench.dut.norm_data = '0;
      repeat (50) @(negedge bench.clk);
      release bench.dut.norm_data;
    end
  end

  // ==========================================================================
  // Amplitude steps and scintillation
  // ==========================================================================

  real base_amplitude [APS];

  initial begin
    #2;
    for (int a = 0; a < APS; a++)
      base_amplitude[a] = bench.amplitude[a];
  end

  always @(posedge bench.clk) begin
    if (step_cycle >= 0 && bench.cycle == step_cycle) begin
      $display("REVIEW5 cycle %0d: aperture %0d amplitude %0.0f to %0.0f", bench.cycle, step_ap,
               bench.amplitude[step_ap], step_amp);
      bench.amplitude[step_ap] = step_amp;
      base_amplitude[step_ap]  = step_amp;
    end
    if (scintillate)
      for (int a = 0; a < APS; a++)
        bench.amplitude[a] = base_amplitude[a]
                             * (1.0 + 0.2 * $sin(6.2831853 * (real'(bench.cycle) / 2900.0 + 0.25 * real'(a))));
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  final begin
    real filter_mean;
    $display("REVIEW5 triggers %0d bursts %0d beat_mismatch %0d", triggers, bursts, beat_mismatch);
    for (int g = 0; g < GROUPS; g++) begin
      $display("REVIEW5 group %s symbols %0d errors %0d outer %0.1f inner %0.1f rms %0.2f",
               group_name[g], group_symbols[g], group_errors[g],
               (outer_count[g] == 0) ? 0.0 : outer_sum[g] / real'(outer_count[g]),
               (inner_count[g] == 0) ? 0.0 : inner_sum[g] / real'(inner_count[g]),
               (group_symbols[g] == 0) ? 0.0 : $sqrt(square_sum[g] / real'(group_symbols[g])));
    end
    begin
      longint symbols;
      longint wrong;
      real    squares;
      symbols = 0;
      wrong   = 0;
      squares = 0.0;
      for (int g = 0; g < GROUPS; g++) begin
        symbols += group_symbols[g];
        wrong   += group_errors[g];
        squares += square_sum[g];
      end
      $display("REVIEW5 all symbols %0d errors %0d rms %0.2f", symbols, wrong,
               (symbols == 0) ? 0.0 : $sqrt(squares / real'(symbols)));
    end
    for (int a = 0; a < APS; a++) begin
      real mean;
      mean = (loop_count == 0) ? 0.0 : fine_sum[a] / real'(loop_count);
      $display("REVIEW5 aperture %0d window %0.4f out_of_sum %0.4f fine_rms %0.1f fine_span %0d would_leave %0d kept_erased %0d",
               a, (after_cycles == 0) ? 0.0 : real'(window_cycles[a]) / real'(after_cycles),
               (after_cycles == 0) ? 0.0 : real'(leave_cycles[a]) / real'(after_cycles),
               (loop_count == 0) ? 0.0 : $sqrt(fine_square[a] / real'(loop_count) - mean * mean),
               fine_high[a] - fine_low[a], leave_chances[a], kept_erased[a]);
    end
    filter_mean = (loop_count == 0) ? 0.0 : filter_sum / real'(loop_count);
    $display("REVIEW5 levels compared %0d levelled %0d misses %0d worst %0.3f%% mean %0.3f%%",
             level_compared, level_levelled, level_misses, level_worst,
             (level_measured == 0) ? 0.0 : level_error / real'(level_measured));
    $display("REVIEW5 loop cycles %0d error_rms %0.1f filter_rms %0.1f empty_weight %0d lost_symbols %0d",
             loop_count, (loop_count == 0) ? 0.0 : $sqrt(error_square / real'(loop_count)),
             (loop_count == 0) ? 0.0 : $sqrt(filter_square / real'(loop_count) - filter_mean * filter_mean),
             empty_weight, lost_symbols);
  end

endmodule
