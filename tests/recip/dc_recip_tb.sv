// ============================================================================
// dc_recip_tb.sv : weight-sum and lane-level reciprocals swept
// ============================================================================

`timescale 1ns/1ps

module dc_recip_tb;

  import dc_pkg::*;

  localparam int  APERTURES   = 4;
  localparam int  MAX_SUM     = 4 * 255;
  localparam real TOLERANCE   = 0.016;
  localparam int  MAX_LEVEL   = (1 << (WSMP_W + 1)) - 1;
  localparam int  MAX_LANE    = (1 << (COMB_W - 1)) - 1;
  localparam real LEVEL_SPAN  = 0.02;
  localparam real LEVEL_LSB   = 1.0 + 220.0 / 2048.0;
  localparam int  NORM_W      = 13;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0][WEIGHT_W-1:0]           wsmp_weight = '0;
  logic [LANES-1:0][COMB_W-1:0]       comb_data   = '0;
  logic [LANES-1:0][WSMP_W:0]         comb_level  = '0;

  // The combiner registers each lane level as its leading one's position and
  // the six bits below it, with the flag of a level from apertures that all
  // carry one; the sweep drives those fields from its level and level_whole.
  logic [LANES-1:0]                       level_whole = '1;
  logic [LANES-1:0]                       comb_level_valid;
  logic [LANES-1:0][LEVEL_EXPONENT_W-1:0] comb_level_exponent;
  logic [LANES-1:0][LEVEL_MANTISSA_W-1:0] comb_level_mantissa;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      comb_level_valid[k]    = comb_level[k] != '0 && level_whole[k];
      comb_level_exponent[k] = '0;
      for (int b = 0; b <= WSMP_W; b++) begin
        if (comb_level[k][b]) comb_level_exponent[k] = LEVEL_EXPONENT_W'(b);
      end
      if (comb_level_exponent[k] >= LEVEL_EXPONENT_W'(LEVEL_MANTISSA_W))
        comb_level_mantissa[k] = LEVEL_MANTISSA_W'(comb_level[k] >> (comb_level_exponent[k] - LEVEL_EXPONENT_W'(LEVEL_MANTISSA_W)));
      else
        comb_level_mantissa[k] = LEVEL_MANTISSA_W'(comb_level[k] << (LEVEL_EXPONENT_W'(LEVEL_MANTISSA_W) - comb_level_exponent[k]));
    end
  end
  logic [LANES-1:0][NORM_W-1:0]       norm_data;
  logic [LANES-1:0][SOFT_W-1:0]       soft_symbol;
  logic [LANES-1:0]                   soft_valid;
  logic [LANES-1:0]                   dec_valid;
  logic [LANES-1:0][CODE_W-1:0]       dec_data;
  logic [GAIN_W-1:0]                  gain;
  logic                               third_lane;

  dc_pam4_slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .any_usable     (1'b0),
    .next_symbol    ('0),
    .comb_valid     ('0),
    .comb_ontime    ('0),
    .comb_empty     ('0),
    .comb_data      (comb_data),
    .comb_level_valid    (comb_level_valid),
    .comb_level_exponent (comb_level_exponent),
    .comb_level_mantissa (comb_level_mantissa),
    .wsmp_weight    (wsmp_weight),
    .norm_data      (norm_data),
    .soft_symbol    (soft_symbol),
    .soft_valid     (soft_valid),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .gain           (gain),
    .third_lane     (third_lane)
  );

  // The model's first stage is swept beside the design's, so that a wrong
  // entry of its reciprocal table can be loaded to see the sweep fail.
  logic [3:0]  model_usable;
  logic [1:0]  model_reference;
  logic        model_frm_valid;
  logic [15:0] model_frm_data;

  dc_model u_model (
    .clk        (clk),
    .rst_n      (1'b0),
    .adc0_valid (1'b0),
    .adc0_data  ('0),
    .adc0_ovr   ('0),
    .adc1_valid (1'b0),
    .adc1_data  ('0),
    .adc1_ovr   ('0),
    .adc2_valid (1'b0),
    .adc2_data  ('0),
    .adc2_ovr   ('0),
    .adc3_valid (1'b0),
    .adc3_data  ('0),
    .adc3_ovr   ('0),
    .frm_ready  (1'b1),
    .frm_valid  (model_frm_valid),
    .frm_data   (model_frm_data),
    .ap_usable  (model_usable),
    .ref_index  (model_reference)
  );

  function automatic real absolute(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  int  failures = 0;
  real worst    = 0.0;
  int  worst_at = 0;
  real mean     = 0.0;
  real jump     = 0.0;
  int  jump_at  = 0;
  real previous = 0.0;

  // ==========================================================================
  // Weight sum
  // ==========================================================================

  task automatic sweep_weight_sum();
    int  remaining;
    int  scale;
    int  shift;
    real factor;
    real error;
    for (int total = 0; total <= MAX_SUM; total++) begin
      remaining = total;
      for (int a = 0; a < APERTURES; a++) begin
        wsmp_weight[a] = WEIGHT_W'((remaining > 255) ? 255 : remaining);
        remaining     -= int'(wsmp_weight[a]);
      end
      repeat (2) @(negedge clk);
      scale = int'(u_slicer.weight_scale);
      shift = int'(u_slicer.weight_shift);

      // empty sum
      if (total == 0) begin
        if (scale != 128 || shift != 11) begin
          $display("FAIL W 0: rw %0d sw %0d, expected 128 and 11", scale, shift);
          failures++;
        end
        continue;
      end

      factor = real'(scale) / real'(1 << shift);
      error  = factor * real'(total) / 16.0 - 1.0;
      mean  += absolute(error) / real'(MAX_SUM);
      if (absolute(error) > worst) begin
        worst    = absolute(error);
        worst_at = total;
      end
      if (total > 1 && absolute(error - previous) > jump) begin
        jump    = absolute(error - previous);
        jump_at = total;
      end
      previous = error;

      if (absolute(error) > TOLERANCE) begin
        if (failures < 8)
          $display("FAIL W %0d: rw %0d sw %0d gives %0.5f, 16 / W is %0.5f (%+0.2f%%)",
                   total, scale, shift, factor, 16.0 / real'(total), 100.0 * error);
        failures++;
      end
      if ((total & (total - 1)) == 0 && error != 0.0) begin
        $display("FAIL W %0d: a power of two, but rw %0d sw %0d", total, scale, shift);
        failures++;
      end
    end
  endtask

  // ==========================================================================
  // Lane level
  // ==========================================================================

  // 110 c / P after the saturation of the shifted lane sum and of n. A
  // normalized lane may lie 2% and LEVEL_LSB below it or 2% above it, where
  // LEVEL_LSB holds the truncation of the product and that of the shifted
  // lane sum for a level of 2048 or more (at most 220 / 2048).
  function automatic real ideal_of(input int lane_sum, input int level);
    int  exponent;
    real scale;
    real shifted;
    real value;
    exponent = $clog2(level + 1) - 1;
    scale    = 2.0 ** (10 - exponent);
    shifted  = real'(lane_sum) * scale;
    shifted  = (shifted > 32767.0) ? 32767.0 : (shifted < -32768.0) ? -32768.0 : shifted;
    value    = 110.0 * shifted / (real'(level) * scale);
    return (value > 4095.0) ? 4095.0 : (value < -4096.0) ? -4096.0 : value;
  endfunction

  real    level_worst    = 0.0;
  int     level_worst_at = 0;
  real    level_sum      = 0.0;
  longint level_lanes    = 0;
  longint level_compared = 0;
  longint level_misses   = 0;
  longint model_misses   = 0;
  int     entry_misses   = 0;

  function automatic void level_miss(input string text);
    level_misses++;
    if (level_misses <= 8)
      $display("FAIL %s", text);
  endfunction

  // one normalized lane of the design and of the model against the ideal
  function automatic void check_level(input int lane, input int lane_sum, input int level, input int actual);
    real ideal;
    real error;
    int  model;
    ideal = ideal_of(lane_sum, level);
    model = int'(u_model.normalized_of(longint'(lane_sum), longint'(level), 1'b1, 12'h000));
    level_compared++;
    if (real'(actual) > ideal + LEVEL_SPAN * absolute(ideal)
        || real'(actual) < ideal - LEVEL_SPAN * absolute(ideal) - LEVEL_LSB)
      level_miss($sformatf("P %0d c %0d: n %0d, 110 c / P %0.2f", level, lane_sum, actual, ideal));
    if (real'(model) > ideal + LEVEL_SPAN * absolute(ideal)
        || real'(model) < ideal - LEVEL_SPAN * absolute(ideal) - LEVEL_LSB)
      level_miss($sformatf("P %0d c %0d: model n %0d, 110 c / P %0.2f", level, lane_sum, model, ideal));
    if (model != actual) begin
      model_misses++;
      if (model_misses <= 8)
        $display("FAIL P %0d c %0d: n %0d, model %0d", level, lane_sum, actual, model);
    end
    if (absolute(ideal) >= 64.0 && absolute(ideal) < 4095.0) begin
      error = absolute(real'(actual) - ideal) / absolute(ideal);
      level_sum += error;
      level_lanes++;
      if (error > level_worst) begin
        level_worst    = error;
        level_worst_at = level;
      end
    end
  endfunction

  function automatic int clip_lane(input longint value);
    return int'((value > MAX_LANE) ? MAX_LANE : (value < -MAX_LANE - 1) ? -MAX_LANE - 1 : value);
  endfunction

  // Every level with four lane sums each: levels 1 and -3, and two random
  // values within four times the level. The design's first stage registers
  // a lane one edge after it is presented.
  task automatic sweep_levels();
    int sums   [LANES];
    int levels [LANES];
    logic shown;
    shown = 1'b0;
    for (int level = 1; level <= MAX_LEVEL + 1; level++) begin
      if (shown) begin
        for (int k = 0; k < LANES; k++)
          check_level(k, sums[k], levels[k], int'($signed(norm_data[k])));
      end
      if (level > MAX_LEVEL)
        break;
      sums[0] = clip_lane(level);
      sums[1] = clip_lane(-3 * longint'(level));
      sums[2] = clip_lane(longint'($urandom_range(0, 8 * level)) - 4 * longint'(level));
      sums[3] = clip_lane(longint'($urandom_range(0, 8 * level)) - 4 * longint'(level));
      for (int k = 0; k < LANES; k++) begin
        levels[k]     = level;
        comb_data[k]  = COMB_W'(sums[k]);
        comb_level[k] = (WSMP_W + 1)'(level);
      end
      shown = 1'b1;
      @(negedge clk);
    end
  endtask

  // Each entry read alone: at P = 16 m and c = 2048 the stage returns RP[m],
  // which must be 14080 / m rounded.
  task automatic sweep_entries();
    int entry;
    int model;
    for (int m = 64; m < 128; m++) begin
      for (int k = 0; k < LANES; k++) begin
        comb_data[k]  = COMB_W'(2048);
        comb_level[k] = (WSMP_W + 1)'(16 * m);
      end
      @(negedge clk);
      entry = int'($signed(norm_data[0]));
      model = int'(u_model.normalized_of(64'sd2048, longint'(16 * m), 1'b1, 12'h000));
      if (entry != (2 * 14080 + m) / (2 * m) || model != entry) begin
        entry_misses++;
        $display("FAIL entry %0d: RP %0d, model %0d, 14080 / m is %0.3f", m, entry, model, 14080.0 / real'(m));
      end
    end
  endtask

  // A lane whose level is not 0 but whose flag is clear (an aperture present
  // at level 0) takes the weight sum, here W = 0 (rw 128, sw 11), in the
  // design and in the model.
  int partial_lanes  = 0;
  int partial_misses = 0;

  task automatic sweep_partial();
    int sums [LANES];
    int expected;
    int model;
    level_whole = '0;
    for (int level = 1; level <= MAX_LEVEL; level = 2 * level + 1) begin
      for (int k = 0; k < LANES; k++) begin
        sums[k]       = clip_lane(longint'($urandom_range(0, 8 * level)) - 4 * longint'(level));
        comb_data[k]  = COMB_W'(sums[k]);
        comb_level[k] = (WSMP_W + 1)'(level);
      end
      @(negedge clk);
      for (int k = 0; k < LANES; k++) begin
        expected = int'(u_model.saturate((longint'(sums[k]) * 128) >>> 11, NORM_W));
        model    = int'(u_model.normalized_of(longint'(sums[k]), longint'(level), 1'b0, {4'd11, 8'd128}));
        partial_lanes++;
        if (int'($signed(norm_data[k])) != expected || model != expected) begin
          partial_misses++;
          if (partial_misses <= 8)
            $display("FAIL P %0d c %0d without a whole level: n %0d, model %0d, weight sum gives %0d",
                     level, sums[k], $signed(norm_data[k]), model, expected);
        end
      end
    end
    level_whole = '1;
  endtask

  initial begin
    int corrupt_entry;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a wrong entry in the model's table, which the sweeps must catch
    if ($value$plusargs("corrupt_entry=%d", corrupt_entry)) begin
      u_model.level_reciprocal[corrupt_entry - 64] = u_model.level_reciprocal[corrupt_entry - 64] + 8'd1;
      $display("RECIP model entry %0d loaded with %0d", corrupt_entry, u_model.level_reciprocal[corrupt_entry - 64]);
    end

    sweep_weight_sum();
    wsmp_weight = '0;
    sweep_levels();
    sweep_entries();
    sweep_partial();

    $display("RECIP largest error %0.3f%% at W %0d, mean %0.3f%%", 100.0 * worst, worst_at, 100.0 * mean);
    $display("RECIP largest jump %0.3f%% between W %0d and %0d", 100.0 * jump, jump_at - 1, jump_at);
    $display("RECIP largest level error %0.3f%% at P %0d, mean %0.3f%% over %0d lanes of |110 c / P| 64 to 4095",
             100.0 * level_worst, level_worst_at, 100.0 * ((level_lanes == 0) ? 0.0 : level_sum / real'(level_lanes)),
             level_lanes);
    $display("RECIP levels 1 to %0d: %0d lanes, %0d outside the error, %0d apart from the model, %0d entries wrong",
             MAX_LEVEL, level_compared, level_misses, model_misses, entry_misses);
    $display("RECIP levels without their flag: %0d lanes, %0d not on the weight sum", partial_lanes, partial_misses);
    if (failures == 0 && level_misses == 0 && model_misses == 0 && entry_misses == 0 && level_lanes > 0
        && partial_lanes > 0 && partial_misses == 0)
      $display("RECIP PASS, W 0 to %0d within %0.1f%%, P 1 to %0d within %0.0f%% and %0.2f LSB",
               MAX_SUM, 100.0 * TOLERANCE, MAX_LEVEL, 100.0 * LEVEL_SPAN, LEVEL_LSB);
    else
      $display("RECIP FAIL, %0d sums, %0d levels, %0d model lanes, %0d entries, %0d lanes without their flag",
               failures, level_misses, model_misses, entry_misses, partial_misses);
    $finish;
  end

endmodule
