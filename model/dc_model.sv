// ============================================================================
// dc_model.sv : cycle-exact reference model of the Maar-DC core
// ============================================================================

`timescale 1ns / 1ps

module dc_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        adc0_valid,
  input  logic [39:0] adc0_data,
  input  logic [3:0]  adc0_ovr,
  input  logic        adc1_valid,
  input  logic [39:0] adc1_data,
  input  logic [3:0]  adc1_ovr,
  input  logic        adc2_valid,
  input  logic [39:0] adc2_data,
  input  logic [3:0]  adc2_ovr,
  input  logic        adc3_valid,
  input  logic [39:0] adc3_data,
  input  logic [3:0]  adc3_ovr,

  input  logic        frm_ready,
  output logic        frm_valid,
  output logic [15:0] frm_data,

  output logic [3:0]  ap_usable,
  output logic [1:0]  ref_index
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int     LANES          = 4;
  localparam int     APERTURES      = 4;
  localparam int     WINDOW_WORDS   = 7;
  localparam int     BUFFER_WORDS   = 512;
  localparam int     FIFO_DEPTH     = 32;
  localparam int     WEIGHT_LATENCY = 26;
  localparam int     ALIGN_DEPTH    = 5;
  localparam int     LEVEL_POINT    = 10;
  localparam int     LEVEL_ENTRIES  = 64;
  localparam longint LEVEL_ONE      = 14080;
  localparam longint AMP_MIN        = 16;
  localparam longint GAIN_LEVEL     = 1192;
  localparam int     SEL_LIMIT      = 8;
  localparam longint BLOCK_SYMBOLS  = 512;
  localparam int     BLOCK_SHIFT    = 9;
  localparam longint WEIGHT_MIN     = 1;
  localparam longint WEIGHT_MAX     = 255;
  localparam int     LOST_RUN       = 2;
  localparam longint GAIN_OUTER     = 160;
  localparam longint GAIN_INNER     = 96;
  localparam longint GAIN_MAX       = 65535;
  localparam longint FINE_LIMIT     = 40960;
  localparam longint FINE_WRAP      = 65536;
  localparam longint NCO_ONE        = 64'sd1 <<< 24;
  localparam longint NCO_QUARTER    = 64'sd1 <<< 22;
  localparam longint NCO_HALF       = 64'sd1 <<< 23;

  localparam logic [47:0] ERASED_WORD = 48'h1000_0000_0000;

  localparam logic [15:0] DEVICE_ID = 16'h4D44;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint wrap_signed(input longint value, input int bits);
    longint span;
    longint low;
    span = 64'sd1 <<< bits;
    low  = value & (span - 64'sd1);
    if (low >= (span >>> 1))
      low = low - span;
    return low;
  endfunction

  function automatic longint level_of(input logic [1:0] code);
    return 2 * longint'(code) - 3;
  endfunction

  function automatic longint sample_of(input logic [47:0] word, input int lane);
    logic [9:0] raw;
    raw = word[10 * lane +: 10];
    return longint'(signed'(raw));
  endfunction

  // 2^16 over the sum of the weights in use, as a reciprocal of its
  // leading seven bits and a right shift, {shift, reciprocal}
  function automatic logic [11:0] weight_scale_of(input logic [9:0] total);
    int     exponent;
    longint mantissa;
    if (total == 0)
      return {4'd11, 8'd128};
    exponent = 0;
    for (int b = 0; b < 10; b++)
      if (total[b])
        exponent = b;
    if (exponent >= 6)
      mantissa = longint'(total) >> (exponent - 6);
    else
      mantissa = longint'(total) << (6 - exponent);
    return {4'(exponent + 3), 8'((64'sd1 <<< 13) / mantissa)};
  endfunction

  function automatic logic skip_of(input logic [47:0] word, input int lane);
    return word[44] | word[40 + lane];
  endfunction

  // Level reciprocal RP[m] = round(14080 / m) for m = 64 to 127, held as a
  // table so that a test can load a wrong entry into it
  logic [7:0] level_reciprocal [LEVEL_ENTRIES];

  initial begin
    for (int m = LEVEL_ENTRIES; m < 2 * LEVEL_ENTRIES; m++)
      level_reciprocal[m - LEVEL_ENTRIES] = 8'((2 * LEVEL_ONE + m) / (2 * m));
  end

  function automatic int level_exponent(input longint level);
    int exponent;
    exponent = 0;
    for (int b = 0; b < 17; b++)
      if (level[b])
        exponent = b;
    return exponent;
  endfunction

  // lane sum with the level's leading one moved to bit 10, before saturation
  function automatic longint shifted_sum_of(input longint lane_sum, input longint level);
    int exponent;
    exponent = level_exponent(level);
    if (exponent <= LEVEL_POINT)
      return lane_sum <<< (LEVEL_POINT - exponent);
    return lane_sum >>> (exponent - LEVEL_POINT);
  endfunction

  // A lane takes the level normalization where its level flag is set (a level
  // that is not 0 from apertures that all carry one) and its shifted sum does
  // not saturate. A shifted sum of exactly -32768 or 32767 is taken as not
  // saturated.
  function automatic logic on_level_of(input longint lane_sum, input longint level,
                                       input logic level_valid);
    longint shifted;
    if (level == 0 || !level_valid)
      return 1'b0;
    shifted = shifted_sum_of(lane_sum, level);
    return shifted == saturate(shifted, 16);
  endfunction

  // Slicer stage 1: the lane sum over the lane level, through the level's
  // leading seven bits, or over the weight sum
  function automatic longint normalized_of(input longint lane_sum, input longint level,
                                           input logic level_valid, input logic [11:0] scale);
    int     exponent;
    longint shifted;
    longint mantissa;
    if (!on_level_of(lane_sum, level, level_valid))
      return saturate((lane_sum * longint'(scale[7:0])) >>> scale[11:8], 13);
    exponent = level_exponent(level);
    shifted  = shifted_sum_of(lane_sum, level);
    if (exponent <= LEVEL_POINT)
      mantissa = (level << (LEVEL_POINT - exponent)) >> 4;
    else
      mantissa = (level >> (exponent - LEVEL_POINT)) >> 4;
    return saturate((shifted * longint'(level_reciprocal[mantissa - LEVEL_ENTRIES])) >>> 11, 13);
  endfunction

  // Light and spread as floats: exponent from 1 (leading one of the
  // value, at least 1) and the two bits below the leading one
  function automatic logic [5:0] float_code(input longint mean);
    longint value;
    int     lead;
    value = (mean < 1) ? 1 : mean;
    lead  = 0;
    for (int b = 1; b < 15; b++)
      if (value[b])
        lead = b;
    return {4'(lead + 1), (lead >= 1) ? value[lead - 1] : 1'b0, (lead >= 2) ? value[lead - 2] : 1'b0};
  endfunction

  // Amplitude register step towards the estimator's amp, by at most 1/32. Below
  // the floor it takes amp at once, except an amp at or above the floor whose
  // block followed one that ended below it, because that block spans the
  // return from a fade.
  function automatic logic [15:0] slewed_amp(input logic [15:0] held, input logic [15:0] target,
                                             input logic after_low);
    longint step;
    step = longint'(held) >> 5;
    if (step < 1)
      step = 1;
    if (held < AMP_MIN && target >= AMP_MIN && after_low)
      return held;
    if (held < AMP_MIN || (longint'(target) <= longint'(held) + step && longint'(target) >= longint'(held) - step))
      return target;
    if (longint'(target) > longint'(held))
      return 16'(longint'(held) + step);
    return 16'(longint'(held) - step);
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic reset_meta;
  logic reset_sync;
  logic core_rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_meta <= 1'b0;
      reset_sync <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_sync <= reset_meta;
    end
  end

  // No asynchronous clear on the registered reset, so the core enters reset
  // on the first clk edge after the pin falls, not between edges.
  always @(posedge clk)
    core_rst_n <= reset_sync;

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------

  // top node
  logic        loop_enable;
  logic [3:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [15:0] nco_freq;
  logic        test_start;
  logic        status_reset;
  logic        status_drop;
  logic        status_overflow;
  logic        status_third_lane;
  logic [15:0] drop_count;
  logic [15:0] ovf_count;

  // aperture nodes
  logic        ap_enable       [APERTURES];
  logic        ap_hold         [APERTURES];
  logic [8:0]  coarse          [APERTURES];
  logic [7:0]  erase_limit     [APERTURES];
  logic [3:0]  track_shift     [APERTURES];
  logic [7:0]  weight_init     [APERTURES];
  logic [3:0]  weight_shift    [APERTURES];
  logic        status_range    [APERTURES];
  logic        status_ap_reset [APERTURES];
  logic        status_held_out [APERTURES];

  // --------------------------------------------------------------------------
  // Datapath state
  // --------------------------------------------------------------------------

  // ADC input register, buffer and window
  logic        adc_valid_q  [APERTURES];
  logic [39:0] adc_data_q   [APERTURES];
  logic [3:0]  adc_ovr_q    [APERTURES];
  logic [47:0] buffer       [APERTURES][BUFFER_WORDS];
  logic [8:0]  wr_addr      [APERTURES];
  logic [9:0]  fill_count   [APERTURES];
  logic        filled       [APERTURES];
  logic        read_enabled [APERTURES];
  logic [47:0] sram_out     [APERTURES];
  logic        sram_enabled [APERTURES];
  logic [47:0] read_capture [APERTURES];
  logic [47:0] window       [APERTURES][WINDOW_WORDS];
  logic [7:0]  erase_run    [APERTURES];
  logic        usable       [APERTURES];

  // NCO input register, shared by value across the partitions
  logic [11:0] nco_in_phase  [LANES];
  logic        nco_in_strobe [LANES];
  logic        nco_in_ontime [LANES];

  // phase register
  logic signed [1:0] phase_shift  [APERTURES][LANES];
  logic [9:0]        phase_mu     [APERTURES][LANES];
  logic              phase_strobe [APERTURES][LANES];
  logic              phase_ontime [APERTURES][LANES];

  // Farrow window register and stages
  logic signed [9:0]  farrow_x      [APERTURES][LANES][4];
  logic [9:0]         farrow_mu     [APERTURES][LANES][4];
  logic               farrow_strobe [APERTURES][LANES][6];
  logic               farrow_ontime [APERTURES][LANES][6];
  logic               farrow_skip   [APERTURES][LANES][6];
  logic signed [15:0] farrow_b3     [APERTURES][LANES];
  logic signed [15:0] farrow_b2     [APERTURES][LANES];
  logic signed [15:0] farrow_b1     [APERTURES][LANES];
  logic signed [15:0] farrow_b0     [APERTURES][LANES][3];
  logic signed [15:0] farrow_b1_d   [APERTURES][LANES];
  logic signed [23:0] farrow_t2     [APERTURES][LANES];
  logic signed [23:0] farrow_t1     [APERTURES][LANES];
  logic signed [23:0] farrow_t0     [APERTURES][LANES];
  logic signed [11:0] farrow_y      [APERTURES][LANES];

  // interpolants delayed to meet the decisions
  logic signed [11:0] aligned_y      [APERTURES][LANES][ALIGN_DEPTH];
  logic               aligned_strobe [APERTURES][LANES][ALIGN_DEPTH];
  logic               aligned_ontime [APERTURES][LANES][ALIGN_DEPTH];
  logic               aligned_skip   [APERTURES][LANES][ALIGN_DEPTH];

  // weighting
  logic signed [15:0] wsmp_data   [APERTURES][LANES];
  logic               wsmp_valid  [APERTURES][LANES];
  logic               wsmp_ontime [APERTURES][LANES];
  logic               wsmp_erased [APERTURES][LANES];
  logic               wsmp_active [APERTURES];
  logic [15:0]        wsmp_level  [APERTURES];
  logic [7:0]         weight_port [APERTURES];
  logic [15:0]        amp_in_use  [APERTURES];

  // weight sum and its reciprocal
  logic [9:0]         weight_total;
  logic [11:0]        weight_scale;

  // combiner
  logic signed [17:0] comb_data   [LANES];
  logic               comb_valid  [LANES];
  logic               comb_ontime [LANES];
  logic [16:0]        comb_level  [LANES];
  logic               comb_level_valid [LANES];
  logic               comb_empty  [LANES];

  // Gardner detector
  logic               gardner_in_valid  [LANES];
  logic               gardner_in_ontime [LANES];
  logic signed [17:0] gardner_last;
  logic               gardner_last_mid;
  logic signed [17:0] gardner_prev_ontime;
  logic               gardner_has_prev;
  logic signed [12:0] gardner_d     [LANES];
  logic signed [11:0] gardner_h6    [LANES];
  logic               gardner_valid [LANES];
  logic signed [31:0] gardner_error;

  // loop filter
  logic signed [31:0] loop_p;
  logic signed [23:0] loop_i;
  logic signed [20:0] loop_out;

  // NCO
  logic signed [27:0] nco_acc;
  logic               nco_label;
  logic [11:0]        nco_phase  [LANES];
  logic               nco_strobe [LANES];
  logic               nco_ontime [LANES];

  // slicer and gain
  logic signed [12:0] slice_norm  [LANES];
  logic [15:0]        slice_gain;
  logic              slice_symbol [LANES];
  logic              slice_decide [LANES];
  logic signed [7:0] soft_symbol  [LANES];
  logic [3:0]        soft_valid;
  logic [3:0]        dec_valid;
  logic [7:0]        dec_data;
  logic              gain_path;
  logic [15:0]       gain;

  // decision input register, shared by value across the partitions
  logic [3:0] dec_in_valid;
  logic [7:0] dec_in_data;

  // delay tracker
  logic signed [11:0] track_last       [APERTURES];
  logic               track_last_skip  [APERTURES];
  logic signed [2:0]  track_level      [APERTURES];
  logic               track_has_level  [APERTURES];
  logic signed [15:0] track_q          [APERTURES][LANES];
  logic signed [17:0] track_error      [APERTURES];
  logic signed [17:0] track_adjust     [APERTURES];
  logic [14:0]        track_remainder  [APERTURES];
  logic signed [17:0] track_delayed    [APERTURES];
  logic signed [17:0] fine             [APERTURES];
  logic signed [1:0]  track_step       [APERTURES];
  logic signed [4:0]  sel              [APERTURES];

  // power estimator and weight
  logic signed [23:0] amp_acc          [APERTURES];
  logic [23:0]        noise_acc        [APERTURES];
  logic [9:0]         symbol_count     [APERTURES];
  logic [15:0]        amp              [APERTURES];
  logic [21:0]        light_acc        [APERTURES];
  logic [8:0]         light_count      [APERTURES];
  logic [12:0]        clarity_level    [APERTURES];
  logic [5:0]         light            [APERTURES];
  logic [5:0]         clarity          [APERTURES];
  logic [15:0]        amp_register     [APERTURES];
  logic               amp_after_low    [APERTURES];
  logic [14:0]        noise_mean       [APERTURES];
  logic               first_block_done [APERTURES];
  logic               weight_computed  [APERTURES];
  logic [7:0]         weight_register  [APERTURES];
  logic [7:0]         weight_pending   [APERTURES];
  logic [4:0]         weight_countdown [APERTURES];
  logic [7:0]         weight           [APERTURES];

  // Clarity of an aperture for the choice of the reference, 0 where not
  // yet measured
  function automatic longint clarity_of(input int a);
    return longint'(clarity[a]);
  endfunction

  // lost signal
  logic [1:0]         lost_run         [APERTURES];
  logic [1:0]         lost_run_next    [APERTURES];
  logic               signal_lost      [APERTURES];
  logic               weight_cut       [APERTURES];

  // joining the sum
  logic               joined           [APERTURES];
  logic               reference_flag   [APERTURES];
  logic [1:0]         joined_before    [APERTURES];

  // reference outshone by a clearer aperture, or dim beside it
  logic               outshone;
  logic [1:0]         outshone_by;
  logic [7:0]         outshone_edges;
  logic               dim;
  logic [12:0]        dim_edges;

  // framer link
  logic              pack_pending;
  logic signed [7:0] pack_symbol;
  logic              beat_valid;
  logic [15:0]       beat_data;
  logic [15:0]       fifo       [FIFO_DEPTH];
  logic [4:0]        fifo_read;
  logic [4:0]        fifo_write;
  logic [5:0]        fifo_count;

  // register writes waiting for their edge
  typedef struct {
    int      node;
    int      addr;
    int      data;
    realtime issued;
  } register_write;

  register_write write_queue [$];

  // --------------------------------------------------------------------------
  // Pins and status
  // --------------------------------------------------------------------------

  logic        adc_valid_pin [APERTURES];
  logic [39:0] adc_data_pin  [APERTURES];
  logic [3:0]  adc_ovr_pin   [APERTURES];
  logic        any_usable;

  assign adc_valid_pin[0] = adc0_valid;
  assign adc_valid_pin[1] = adc1_valid;
  assign adc_valid_pin[2] = adc2_valid;
  assign adc_valid_pin[3] = adc3_valid;
  assign adc_data_pin[0]  = adc0_data;
  assign adc_data_pin[1]  = adc1_data;
  assign adc_data_pin[2]  = adc2_data;
  assign adc_data_pin[3]  = adc3_data;
  assign adc_ovr_pin[0]   = adc0_ovr;
  assign adc_ovr_pin[1]   = adc1_ovr;
  assign adc_ovr_pin[2]   = adc2_ovr;
  assign adc_ovr_pin[3]   = adc3_ovr;

  always_comb begin
    for (int a = 0; a < APERTURES; a++)
      ap_usable[a] = usable[a];
  end

  assign any_usable = |ap_usable;

  // An aperture joins the sum with its first computed weight. Until then only
  // the reference is weighted, with WINIT.
  always_comb begin
    for (int a = 0; a < APERTURES; a++)
      joined[a] = usable[a] && weight_computed[a];
  end

  // Lost signal: the on-time interpolants that edge 5 loads, taken before
  // their register, skipped ones left out, in lane order across cycles, so
  // that the cut weight meets the interpolant that completes the run. A run
  // that reaches LOST_RUN below ar >> 2 stays there, so that it cuts once,
  // until an interpolant at or above ar >> 2 clears it.
  always_comb begin
    for (int a = 0; a < APERTURES; a++) begin
      longint magnitude;
      lost_run_next[a] = lost_run[a];
      signal_lost[a]   = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (farrow_strobe[a][k][4] && farrow_ontime[a][k][4] && !farrow_skip[a][k][4]) begin
          magnitude = saturate((longint'(farrow_t0[a][k]) * 43691) >>> 18, 12);
          if (magnitude < 0)
            magnitude = -magnitude;
          if (magnitude >= longint'(amp_register[a] >> 2)) begin
            lost_run_next[a] = 2'd0;
          end else if (lost_run_next[a] != 2'(LOST_RUN)) begin
            lost_run_next[a] = lost_run_next[a] + 2'd1;
            if (lost_run_next[a] == 2'(LOST_RUN))
              signal_lost[a] = 1'b1;
          end
        end
      end
      weight_cut[a] = joined[a] && signal_lost[a];
    end
  end

  function automatic logic [7:0] cut_of(input logic [7:0] held);
    return (held >> 4) == 8'd0 ? 8'd1 : held >> 4;
  endfunction

  // A joined aperture other than the reference leaves the sum while its
  // amplitude register lies below AMP_MIN
  always_comb begin
    for (int a = 0; a < APERTURES; a++) begin
      if (!usable[a] || !(reference_flag[a] || (weight_computed[a] && longint'(amp_register[a]) >= AMP_MIN)))
        weight[a] = 8'd0;
      else if (weight_cut[a])
        weight[a] = cut_of(weight_register[a]);
      else if (weight_computed[a])
        weight[a] = weight_register[a];
      else
        weight[a] = weight_init[a];
    end
  end

  function automatic logic [7:0] limit_step(input logic [7:0] previous, input logic [7:0] computed);
    int floor_value;
    int ceiling_value;
    floor_value   = (previous > 1) ? int'(previous) / 2 : 1;
    ceiling_value = 2 * int'(previous) + 1;
    if (int'(computed) < floor_value)
      return 8'(floor_value);
    if (int'(computed) > ceiling_value)
      return 8'(ceiling_value);
    return computed;
  endfunction

  // --------------------------------------------------------------------------
  // Core clock domain
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge core_rst_n) begin : core
    longint      value;
    longint      sum;
    longint      level;
    longint      previous_level;
    longint      previous_ontime;
    longint      difference;
    longint      last_value;
    logic        last_skip;
    logic        last_mid;
    logic        has_previous;
    logic        hold;
    longint      offset;
    logic [47:0] incoming;
    logic [8:0]  read_address;
    int          base;
    logic        any_skip;
    logic        heard;
    logic        whole;
    longint      present;
    logic        on_level;
    logic        on_weight;
    logic        path_next;
    int          ontime_lanes;
    longint      acc;
    longint      step;
    logic        label;
    longint      position;
    logic        pending;
    logic [7:0]  pending_symbol;
    logic        beat_ready;
    logic [15:0] beat;
    logic        pop;
    logic        push;
    longint      accumulated;
    longint      noise;
    longint      count;
    longint      amplitude;
    longint      mean;
    longint      rounding;
    logic        block_done;
    logic        after_low;
    logic [1:0]  lowest;
    logic [1:0]  lowest_joined;
    logic        found_joined;
    logic [1:0]  strongest;
    longint      strongest_level;
    logic [1:0]  clearest;
    longint      clearest_clarity;
    logic        outshone_now;
    logic        dim_now;
    logic        early_room;
    longint      magnitude;
    longint      light_sum;
    int          light_counted;
    longint      distance;
    longint      clarity_sum;
    int          lead;
    logic [1:0]  reference_next;
    int          selector;
    int          aperture;
    logic        usable_next;
    logic        becomes_usable;
    logic        load;
    logic        bypass;
    logic        clear_drop_count;
    logic        clear_ovf_count;
    logic        restart_fill [APERTURES];
    register_write request;

    if (!core_rst_n) begin

      // configuration defaults
      loop_enable     <= 1'b1;
      kp_shift        <= 4'd4;
      ki_shift        <= 5'd12;
      nco_freq        <= 16'd0;
      test_start      <= 1'b0;
      status_reset      <= 1'b1;
      status_drop       <= 1'b0;
      status_overflow   <= 1'b0;
      status_third_lane <= 1'b0;
      drop_count        <= 16'd0;
      ovf_count         <= 16'd0;

      for (int a = 0; a < APERTURES; a++) begin
        ap_enable[a]       <= 1'b1;
        ap_hold[a]         <= 1'b0;
        coarse[a]          <= 9'd64;
        erase_limit[a]     <= 8'd8;
        track_shift[a]     <= 4'd3;
        weight_init[a]     <= 8'h80;
        weight_shift[a]    <= 4'd7;
        status_range[a]    <= 1'b0;
        status_ap_reset[a] <= 1'b1;
        status_held_out[a] <= 1'b0;
      end

      // aperture datapath
      for (int a = 0; a < APERTURES; a++) begin
        adc_valid_q[a]  <= 1'b0;
        adc_data_q[a]   <= '0;
        adc_ovr_q[a]    <= '0;
        wr_addr[a]      <= '0;
        fill_count[a]   <= '0;
        filled[a]       <= 1'b0;
        sram_enabled[a] <= 1'b0;
        sram_out[a]     <= ERASED_WORD;
        read_enabled[a] <= 1'b0;
        read_capture[a] <= ERASED_WORD;
        erase_run[a]    <= '0;
        usable[a]       <= 1'b0;
        for (int i = 0; i < WINDOW_WORDS; i++)
          window[a][i] <= ERASED_WORD;

        for (int k = 0; k < LANES; k++) begin
          phase_shift[a][k]  <= '0;
          phase_mu[a][k]     <= '0;
          phase_strobe[a][k] <= 1'b0;
          phase_ontime[a][k] <= 1'b0;
          for (int j = 0; j < 4; j++)
            farrow_x[a][k][j] <= '0;
          for (int s = 0; s < 4; s++)
            farrow_mu[a][k][s] <= '0;
          for (int s = 0; s < 6; s++) begin
            farrow_strobe[a][k][s] <= 1'b0;
            farrow_ontime[a][k][s] <= 1'b0;
            farrow_skip[a][k][s]   <= 1'b0;
          end
          farrow_b3[a][k]   <= '0;
          farrow_b2[a][k]   <= '0;
          farrow_b1[a][k]   <= '0;
          farrow_b1_d[a][k] <= '0;
          for (int s = 0; s < 3; s++)
            farrow_b0[a][k][s] <= '0;
          farrow_t2[a][k] <= '0;
          farrow_t1[a][k] <= '0;
          farrow_t0[a][k] <= '0;
          farrow_y[a][k]  <= '0;
          for (int s = 0; s < ALIGN_DEPTH; s++) begin
            aligned_y[a][k][s]      <= '0;
            aligned_strobe[a][k][s] <= 1'b0;
            aligned_ontime[a][k][s] <= 1'b0;
            aligned_skip[a][k][s]   <= 1'b0;
          end
          wsmp_data[a][k]   <= '0;
          wsmp_valid[a][k]  <= 1'b0;
          wsmp_ontime[a][k] <= 1'b0;
          wsmp_erased[a][k] <= 1'b0;
          track_q[a][k]     <= '0;
        end

        track_last[a]       <= '0;
        track_last_skip[a]  <= 1'b0;
        track_level[a]      <= '0;
        track_has_level[a]  <= 1'b0;
        track_error[a]      <= '0;
        track_adjust[a]     <= '0;
        track_remainder[a]  <= '0;
        track_delayed[a]    <= '0;
        fine[a]             <= '0;
        track_step[a]       <= '0;
        sel[a]              <= '0;

        amp_acc[a]          <= '0;
        noise_acc[a]        <= '0;
        symbol_count[a]     <= '0;
        amp[a]              <= '0;
        amp_register[a]     <= '0;
        amp_after_low[a]    <= 1'b0;
        wsmp_active[a]      <= 1'b0;
        wsmp_level[a]       <= '0;
        light_acc[a]        <= '0;
        light_count[a]      <= '0;
        clarity_level[a]    <= '0;
        light[a]            <= '0;
        clarity[a]          <= '0;
        noise_mean[a]       <= '0;
        first_block_done[a] <= 1'b0;
        weight_computed[a]  <= 1'b0;
        reference_flag[a]   <= 1'b0;
        joined_before[a]    <= '0;
        weight_port[a]      <= '0;
        amp_in_use[a]       <= '0;
        weight_register[a]  <= '0;
        weight_pending[a]   <= '0;
        weight_countdown[a] <= '0;
        lost_run[a]         <= '0;
      end

      // top datapath
      for (int k = 0; k < LANES; k++) begin
        nco_in_phase[k]  <= '0;
        nco_in_strobe[k] <= 1'b0;
        nco_in_ontime[k] <= 1'b0;
        comb_data[k]     <= '0;
        comb_valid[k]    <= 1'b0;
        comb_ontime[k]   <= 1'b0;
        comb_level[k]    <= '0;
        comb_level_valid[k] <= 1'b0;
        comb_empty[k]    <= 1'b1;
        slice_norm[k]    <= '0;
        slice_symbol[k]  <= 1'b0;
        slice_decide[k]  <= 1'b0;
        gardner_in_valid[k]  <= 1'b0;
        gardner_in_ontime[k] <= 1'b0;
        gardner_d[k]     <= '0;
        gardner_h6[k]    <= '0;
        gardner_valid[k] <= 1'b0;
        nco_phase[k]     <= '0;
        nco_strobe[k]    <= 1'b0;
        nco_ontime[k]    <= 1'b0;
        soft_symbol[k]          <= '0;
      end
      gardner_last        <= '0;
      gardner_last_mid    <= 1'b0;
      gardner_prev_ontime <= '0;
      gardner_has_prev    <= 1'b0;
      gardner_error       <= '0;
      loop_p              <= '0;
      loop_i              <= '0;
      loop_out            <= '0;
      nco_acc             <= '0;
      nco_label           <= 1'b1;
      dec_valid           <= '0;
      soft_valid          <= '0;
      slice_gain          <= '0;
      dec_data            <= '0;
      gain_path           <= 1'b0;
      gain                <= 16'd256;
      weight_total        <= '0;
      weight_scale        <= {4'd11, 8'd128};
      dec_in_valid        <= '0;
      dec_in_data         <= '0;
      ref_index           <= '0;
      outshone            <= 1'b0;
      outshone_by         <= '0;
      outshone_edges      <= '0;
      dim                 <= 1'b0;
      dim_edges           <= '0;

      write_queue.delete();

      pack_pending <= 1'b0;
      pack_symbol  <= '0;
      beat_valid   <= 1'b0;
      beat_data    <= '0;
      fifo_read    <= '0;
      fifo_write   <= '0;
      fifo_count   <= '0;

    end else begin

      test_start <= 1'b0;

      // register writes
      clear_drop_count = 1'b0;
      clear_ovf_count  = 1'b0;
      for (int a = 0; a < APERTURES; a++)
        restart_fill[a] = 1'b0;
      while (write_queue.size() != 0 && write_queue[0].issued < $realtime) begin
        request = write_queue.pop_front();
        if (request.node == 0) begin
          case (request.addr)
            'h00: loop_enable <= request.data[0];
            'h01: kp_shift    <= request.data[3:0];
            'h02: ki_shift    <= request.data[4:0];
            'h03: nco_freq    <= request.data[15:0];
            'h04: test_start  <= request.data[0];
            'h08: begin
              if (request.data[0]) status_reset      <= 1'b0;
              if (request.data[1]) status_drop       <= 1'b0;
              if (request.data[2]) status_overflow   <= 1'b0;
              if (request.data[5]) status_third_lane <= 1'b0;
            end
            'h09: clear_drop_count = 1'b1;
            'h0A: clear_ovf_count  = 1'b1;
            default: ;
          endcase
        end else if (request.node >= 1 && request.node <= APERTURES) begin
          aperture = request.node - 1;
          case (request.addr)
            'h00: begin
              ap_enable[aperture] <= request.data[0];
              ap_hold[aperture]   <= request.data[1];
            end
            'h01: begin
              if (request.data[8:0] < 9'd2)
                coarse[aperture] <= 9'd2;
              else if (request.data[8:0] > 9'd500)
                coarse[aperture] <= 9'd500;
              else
                coarse[aperture] <= request.data[8:0];
              restart_fill[aperture] = 1'b1;
            end
            'h02: erase_limit[aperture] <= request.data[7:0];
            'h03: track_shift[aperture] <= request.data[3:0];
            'h04: begin
              weight_init[aperture]  <= request.data[7:0];
              weight_shift[aperture] <= request.data[11:8];
            end
            'h08: begin
              if (request.data[2]) status_range[aperture]    <= 1'b0;
              if (request.data[3]) status_ap_reset[aperture] <= 1'b0;
              if (request.data[6]) status_held_out[aperture] <= 1'b0;
            end
            default: ;
          endcase
        end
      end

      for (int a = 0; a < APERTURES; a++) begin

        // ADC input register
        adc_valid_q[a] <= adc_valid_pin[a];
        adc_data_q[a]  <= adc_data_pin[a];
        adc_ovr_q[a]   <= adc_ovr_pin[a];

        // buffer write
        if (adc_valid_q[a])
          buffer[a][wr_addr[a]] <= {4'b0000, adc_ovr_q[a], adc_data_q[a]};
        else
          buffer[a][wr_addr[a]] <= ERASED_WORD;
        wr_addr[a] <= wr_addr[a] + 9'd1;

        // fill
        if (restart_fill[a]) begin
          fill_count[a] <= '0;
          filled[a]     <= 1'b0;
        end else begin
          if (fill_count[a] < {1'b0, coarse[a]} + 10'd2)
            fill_count[a] <= fill_count[a] + 10'd1;
          filled[a] <= (fill_count[a] + 10'd1 >= {1'b0, coarse[a]} + 10'd2);
        end

        // macro read, then read capture register
        read_address = wr_addr[a] - coarse[a];
        if (filled[a])
          sram_out[a] <= buffer[a][read_address];
        sram_enabled[a] <= filled[a];
        read_capture[a] <= sram_out[a];
        read_enabled[a] <= sram_enabled[a];

        // sample window
        incoming = read_enabled[a] ? read_capture[a] : ERASED_WORD;
        for (int i = 0; i < WINDOW_WORDS - 1; i++)
          window[a][i] <= window[a][i + 1];
        window[a][WINDOW_WORDS - 1] <= incoming;

        // erased run and usable
        if (!incoming[44])
          erase_run[a] <= '0;
        else if (erase_run[a] != 8'hFF)
          erase_run[a] <= erase_run[a] + 8'd1;
        usable_next    = ap_enable[a] && filled[a] && (erase_run[a] < erase_limit[a]);
        becomes_usable = usable_next && !usable[a];
        usable[a]     <= usable_next;

        // reference flag
        reference_flag[a] <= (ref_index == 2'(a));

        // phase register
        for (int k = 0; k < LANES; k++) begin
          value = longint'(signed'(nco_in_phase[k])) + (longint'(fine[a]) >>> 6);
          if ((value >>> 10) < -2) begin
            phase_shift[a][k] <= -2'sd2;
            phase_mu[a][k]    <= 10'd0;
          end else if ((value >>> 10) > 1) begin
            phase_shift[a][k] <= 2'sd1;
            phase_mu[a][k]    <= 10'd1023;
          end else begin
            phase_shift[a][k] <= 2'(value >>> 10);
            phase_mu[a][k]    <= 10'(value - 1024 * (value >>> 10));
          end
          phase_strobe[a][k] <= nco_in_strobe[k];
          phase_ontime[a][k] <= nco_in_ontime[k];
        end

        // Farrow window register
        for (int k = 0; k < LANES; k++) begin
          base     = 10 + int'(sel[a]) + k + int'(phase_shift[a][k]) + 1;
          any_skip = 1'b0;
          for (int j = 0; j < 4; j++) begin
            farrow_x[a][k][j] <= 10'(sample_of(window[a][(base + j) / 4], (base + j) % 4));
            any_skip = any_skip | skip_of(window[a][(base + j) / 4], (base + j) % 4);
          end
          farrow_mu[a][k][0]     <= phase_mu[a][k];
          farrow_strobe[a][k][0] <= phase_strobe[a][k];
          farrow_ontime[a][k][0] <= phase_ontime[a][k];
          farrow_skip[a][k][0]   <= any_skip;
        end

        // Farrow stages
        for (int k = 0; k < LANES; k++) begin
          farrow_b3[a][k]    <= 16'(-longint'(farrow_x[a][k][0]) + 3 * longint'(farrow_x[a][k][1])
                                    - 3 * longint'(farrow_x[a][k][2]) + longint'(farrow_x[a][k][3]));
          farrow_b2[a][k]    <= 16'(3 * longint'(farrow_x[a][k][0]) - 6 * longint'(farrow_x[a][k][1])
                                    + 3 * longint'(farrow_x[a][k][2]));
          farrow_b1[a][k]    <= 16'(-2 * longint'(farrow_x[a][k][0]) - 3 * longint'(farrow_x[a][k][1])
                                    + 6 * longint'(farrow_x[a][k][2]) - longint'(farrow_x[a][k][3]));
          farrow_b0[a][k][0] <= 16'(6 * longint'(farrow_x[a][k][1]));

          farrow_t2[a][k]    <= 24'(longint'(farrow_b2[a][k])
                                    + ((longint'(farrow_b3[a][k]) * longint'(farrow_mu[a][k][1])) >>> 10));
          farrow_b1_d[a][k]  <= farrow_b1[a][k];
          farrow_b0[a][k][1] <= farrow_b0[a][k][0];

          farrow_t1[a][k]    <= 24'(longint'(farrow_b1_d[a][k])
                                    + ((longint'(farrow_t2[a][k]) * longint'(farrow_mu[a][k][2])) >>> 10));
          farrow_b0[a][k][2] <= farrow_b0[a][k][1];

          farrow_t0[a][k]    <= 24'(longint'(farrow_b0[a][k][2])
                                    + ((longint'(farrow_t1[a][k]) * longint'(farrow_mu[a][k][3])) >>> 10));

          farrow_y[a][k]     <= 12'(saturate((longint'(farrow_t0[a][k]) * 43691) >>> 18, 12));

          for (int s = 1; s < 4; s++)
            farrow_mu[a][k][s] <= farrow_mu[a][k][s - 1];
          for (int s = 1; s < 6; s++) begin
            farrow_strobe[a][k][s] <= farrow_strobe[a][k][s - 1];
            farrow_ontime[a][k][s] <= farrow_ontime[a][k][s - 1];
            farrow_skip[a][k][s]   <= farrow_skip[a][k][s - 1];
          end
        end

        // alignment delay
        for (int k = 0; k < LANES; k++) begin
          aligned_y[a][k][0]      <= farrow_y[a][k];
          aligned_strobe[a][k][0] <= farrow_strobe[a][k][5];
          aligned_ontime[a][k][0] <= farrow_ontime[a][k][5];
          aligned_skip[a][k][0]   <= farrow_skip[a][k][5];
          for (int s = 1; s < ALIGN_DEPTH; s++) begin
            aligned_y[a][k][s]      <= aligned_y[a][k][s - 1];
            aligned_strobe[a][k][s] <= aligned_strobe[a][k][s - 1];
            aligned_ontime[a][k][s] <= aligned_ontime[a][k][s - 1];
            aligned_skip[a][k][s]   <= aligned_skip[a][k][s - 1];
          end
        end

        // weight register at the port, ahead of the multipliers, with the
        // amplitude that formed it
        weight_port[a] <= weight[a];
        amp_in_use[a]  <= amp_register[a];
        lost_run[a]    <= lost_run_next[a];

        // held out of the sum while usable, set after the clears above
        if (usable[a] && weight[a] == 8'd0)
          status_held_out[a] <= 1'b1;

        // weighting, skipped interpolants left out whole
        for (int k = 0; k < LANES; k++) begin
          if (farrow_strobe[a][k][5] && !farrow_skip[a][k][5])
            wsmp_data[a][k] <= 16'((longint'(farrow_y[a][k]) * longint'(weight_port[a])) >>> 4);
          else
            wsmp_data[a][k] <= '0;
          wsmp_valid[a][k]  <= farrow_strobe[a][k][5];
          wsmp_ontime[a][k] <= farrow_ontime[a][k][5];
          wsmp_erased[a][k] <= farrow_skip[a][k][5] && weight_port[a] != 8'd0;
        end
        wsmp_active[a] <= weight_port[a] != 8'd0;
        if (longint'(amp_in_use[a]) >= AMP_MIN)
          wsmp_level[a] <= 16'((longint'(amp_in_use[a]) * longint'(weight_port[a])) >>> 4);
        else
          wsmp_level[a] <= '0;

        // The amplitude register slews towards amp from one edge after its block
        // end, on every edge. While the aperture is not usable its weight in use
        // is 0, so the register shows on no port.
        amp_register[a] <= becomes_usable ? 16'd0 : slewed_amp(amp_register[a], amp[a], amp_after_low[a]);

        // tracker correlator
        hold           = !usable[a] || (ref_index == 2'(a)) || ap_hold[a];
        last_value     = longint'(track_last[a]);
        last_skip      = track_last_skip[a];
        previous_level = longint'(track_level[a]);
        has_previous   = track_has_level[a];
        for (int k = 0; k < LANES; k++) begin
          track_q[a][k] <= '0;
          if (aligned_strobe[a][k][ALIGN_DEPTH - 1]) begin
            if (aligned_ontime[a][k][ALIGN_DEPTH - 1] && dec_in_valid[k]) begin
              level = level_of(dec_in_data[2 * k +: 2]);
              if (has_previous && !last_skip && !hold)
                track_q[a][k] <= 16'((previous_level - level) * last_value);
              previous_level = level;
              has_previous   = 1'b1;
            end
            last_value = longint'(aligned_y[a][k][ALIGN_DEPTH - 1]);
            last_skip  = aligned_skip[a][k][ALIGN_DEPTH - 1];
          end
        end
        track_last[a]      <= 12'(last_value);
        track_last_skip[a] <= last_skip;
        track_level[a]     <= 3'(previous_level);
        track_has_level[a] <= has_previous;

        // tracker filter
        sum = 0;
        for (int k = 0; k < LANES; k++)
          sum = sum + longint'(track_q[a][k]);
        track_error[a] <= 18'(sum);

        // filter 1 with remainder, or the reference's return to zero, early
        // only while the NCO's phase has room
        // The offset is the f and s that the step register checks below, without
        // the correction still in flight, so the return stops within 8 of it.
        offset   = longint'(fine[a]) + longint'(track_delayed[a]);
        selector = int'(sel[a]) + int'(track_step[a]);
        sum    = longint'(track_error[a]) + longint'(track_remainder[a]);
        if (!usable[a] || ap_hold[a]) begin
          track_adjust[a]    <= '0;
          track_remainder[a] <= '0;
        end else if (ref_index == 2'(a)) begin
          early_room = !nco_in_strobe[0] || longint'(signed'(nco_in_phase[0])) >= -256;
          if (selector > 0 || (selector == 0 && offset > 8))
            track_adjust[a] <= -18'sd4;
          else if ((selector < 0 || (selector == 0 && offset < -8)) && early_room)
            track_adjust[a] <= 18'sd4;
          else
            track_adjust[a] <= 18'sd0;
          track_remainder[a] <= '0;
        end else begin
          track_adjust[a]    <= 18'(sum >>> track_shift[a]);
          track_remainder[a] <= 15'(sum - ((sum >>> track_shift[a]) <<< track_shift[a]));
        end
        track_delayed[a] <= track_adjust[a];

        // fine offset and step, checked against the selector after its pending step
        value    = longint'(fine[a]) + longint'(track_delayed[a]);
        selector = int'(sel[a]) + int'(track_step[a]);
        if (value >= FINE_LIMIT && selector < SEL_LIMIT) begin
          fine[a]       <= 18'(value - FINE_WRAP);
          track_step[a] <= 2'sd1;
        end else if (value < -FINE_LIMIT && selector > -SEL_LIMIT) begin
          fine[a]       <= 18'(value + FINE_WRAP);
          track_step[a] <= -2'sd1;
        end else begin
          track_step[a] <= 2'sd0;
          if (value > FINE_LIMIT) begin
            fine[a]         <= 18'(FINE_LIMIT);
            status_range[a] <= 1'b1;
          end else if (value < -FINE_LIMIT) begin
            fine[a]         <= 18'(-FINE_LIMIT);
            status_range[a] <= 1'b1;
          end else begin
            fine[a] <= 18'(value);
          end
        end
        sel[a] <= sel[a] + 5'(track_step[a]);

        // power estimator
        if (becomes_usable) begin
          amp_acc[a]          <= '0;
          noise_acc[a]        <= '0;
          symbol_count[a]     <= '0;
          amp[a]              <= '0;
          amp_after_low[a]    <= 1'b0;
          noise_mean[a]       <= '0;
          first_block_done[a] <= 1'b0;
          weight_computed[a]  <= 1'b0;
          weight_countdown[a] <= '0;
        end else if (usable[a]) begin

          // The load is skipped while the run register stands at two, joined
          // or not, because its block was formed from the signal before the
          // fade. A run that completes on this edge does not skip it.
          if (weight_countdown[a] != 0) begin
            if (weight_countdown[a] == 5'd1 && lost_run[a] != 2'(LOST_RUN)
                && (weight_computed[a] || weight_pending[a] >= limit_step(weight_init[a], 8'd0))) begin
              weight_register[a] <= limit_step(weight_computed[a] ? weight_register[a] : weight_init[a],
                                               weight_pending[a]);
              weight_computed[a] <= 1'b1;
            end
            weight_countdown[a] <= weight_countdown[a] - 5'd1;
          end

          // The cut takes the place of a load of the same edge. A run that
          // clears and completes again within one cycle while the register
          // stands at two cuts the port alone, and the register keeps its
          // cut value.
          if (weight_cut[a] && lost_run[a] != 2'(LOST_RUN))
            weight_register[a] <= cut_of(weight_register[a]);

          // inner-level blocks
          accumulated = longint'(amp_acc[a]);
          noise       = longint'(noise_acc[a]);
          count       = longint'(symbol_count[a]);
          amplitude   = longint'(amp[a]);
          mean        = longint'(noise_mean[a]);
          block_done  = first_block_done[a];
          after_low   = amp_after_low[a];
          for (int k = 0; k < LANES; k++) begin
            level = level_of(dec_in_data[2 * k +: 2]);
            if (aligned_strobe[a][k][ALIGN_DEPTH - 1] && aligned_ontime[a][k][ALIGN_DEPTH - 1] && dec_in_valid[k]
                && !aligned_skip[a][k][ALIGN_DEPTH - 1] && (level == 1 || level == -1)) begin
              accumulated = wrap_signed(accumulated + longint'(aligned_y[a][k][ALIGN_DEPTH - 1]) * level, 24);
              difference  = longint'(aligned_y[a][k][ALIGN_DEPTH - 1]) - amplitude * level;
              if (difference < 0)
                difference = -difference;
              noise = (noise + difference) & 64'hFF_FFFF;
              count = count + 1;
              if (count == BLOCK_SYMBOLS) begin
                after_low = block_done && amplitude < AMP_MIN;
                amplitude = (accumulated >>> BLOCK_SHIFT) > 0 ? (accumulated >>> BLOCK_SHIFT) : 0;
                mean      = noise >>> BLOCK_SHIFT;
                if (block_done) begin
                  value = (amplitude <<< weight_shift[a]) / (mean * mean + 1);
                  if (value < WEIGHT_MIN)
                    value = WEIGHT_MIN;
                  if (value > WEIGHT_MAX)
                    value = WEIGHT_MAX;
                  weight_pending[a]   <= 8'(value);
                  weight_countdown[a] <= 5'(WEIGHT_LATENCY);
                end
                block_done  = 1'b1;
                accumulated = 0;
                noise       = 0;
                count       = 0;
              end
            end
          end
          amp_acc[a]          <= 24'(accumulated);
          amp_after_low[a]    <= after_low;
          noise_acc[a]        <= 24'(noise);
          symbol_count[a]     <= 10'(count);
          amp[a]              <= 16'(amplitude);
          noise_mean[a]       <= 15'(mean);
          first_block_done[a] <= block_done;
        end

        // light and clarity: the first 256 takes of a block add their
        // magnitudes, whose mean n sets the levels n/2 and 3n/2 (level = 2 n
        // in quarters); the same sum then adds the distances of the next 255
        // from the nearer level, and the block's last take loads the light,
        // the float of n, and the clarity, the light's code plus 32 less that
        // of the spread, the float of the distance sum over 256. A restart
        // clears them.
        if (becomes_usable) begin
          light_acc[a]     <= '0;
          light_count[a]   <= '0;
          clarity_level[a] <= '0;
          light[a]         <= '0;
          clarity[a]       <= '0;
        end else if (usable[a]) begin
          light_counted = -1;
          for (int k = LANES - 1; k >= 0; k--) begin
            if (aligned_strobe[a][k][ALIGN_DEPTH - 1] && aligned_ontime[a][k][ALIGN_DEPTH - 1] && dec_in_valid[k]
                && !aligned_skip[a][k][ALIGN_DEPTH - 1])
              light_counted = k;
          end
          if (light_counted >= 0) begin
            magnitude = longint'(aligned_y[a][light_counted][ALIGN_DEPTH - 1]);
            if (magnitude < 0)
              magnitude = -magnitude;
            if (light_count[a] == 9'd511) begin
              // light: float of the whole part of n = level / 2, at least 1
              lead = 0;
              for (int b = 2; b < 13; b++)
                if (clarity_level[a][b])
                  lead = b;
              light[a] <= (lead == 0) ? 6'b000100
                          : {4'(lead), clarity_level[a][lead - 1], (lead >= 3) ? clarity_level[a][lead - 2] : 1'b0};
              // clarity: light code + 32 - spread code within 1 to 63, the
              // spread the float of the distance sum over 256, at least 1
              clarity_sum = longint'((lead == 0) ? 6'b000100
                                     : {4'(lead), clarity_level[a][lead - 1],
                                        (lead >= 3) ? clarity_level[a][lead - 2] : 1'b0})
                            + 32 - longint'(float_code(longint'(light_acc[a]) >>> 8));
              clarity[a] <= (clarity_sum < 1) ? 6'd1 : (clarity_sum > 63) ? 6'd63 : 6'(clarity_sum);
              light_acc[a]   <= '0;
              light_count[a] <= '0;
            end else begin
              if (light_count[a] < 9'd256) begin
                light_sum = longint'(light_acc[a]) + magnitude;
              end else begin
                // distance in quarters: | |4 m - 2 level| - level |
                distance = 4 * magnitude - 2 * longint'(clarity_level[a]);
                if (distance < 0)
                  distance = -distance;
                distance = distance - longint'(clarity_level[a]);
                if (distance < 0)
                  distance = -distance;
                light_sum = ((light_count[a] == 9'd256) ? 0 : longint'(light_acc[a])) + distance;
              end
              if (light_count[a] == 9'd255)
                clarity_level[a] <= 13'(light_sum >>> (BLOCK_SHIFT - 2));
              light_acc[a]   <= 22'(light_sum);
              light_count[a] <= light_count[a] + 9'd1;
            end
          end
        end
      end

      // NCO input register
      for (int k = 0; k < LANES; k++) begin
        nco_in_phase[k]  <= nco_phase[k];
        nco_in_strobe[k] <= nco_strobe[k];
        nco_in_ontime[k] <= nco_ontime[k];
      end

      // combiner
      for (int k = 0; k < LANES; k++) begin
        sum = 0;
        for (int a = 0; a < APERTURES; a++)
          sum = sum + longint'(wsmp_data[a][k]);
        comb_data[k]   <= 18'(sum);
        comb_valid[k]  <= wsmp_valid[0][k] | wsmp_valid[1][k] | wsmp_valid[2][k] | wsmp_valid[3][k];
        comb_ontime[k] <= wsmp_ontime[0][k] | wsmp_ontime[1][k] | wsmp_ontime[2][k] | wsmp_ontime[3][k];
        heard   = 1'b0;
        whole   = 1'b1;
        present = 0;
        for (int a = 0; a < APERTURES; a++) begin
          if (wsmp_active[a] && !wsmp_erased[a][k]) begin
            heard   = 1'b1;
            present = present + longint'(wsmp_level[a]);
            if (wsmp_level[a] == 16'd0)
              whole = 1'b0;
          end
        end
        comb_level[k]       <= 17'(present);
        comb_level_valid[k] <= present != 0 && whole;
        comb_empty[k]       <= !heard;
      end

      // The slicer has two symbol slots. Its flag is set on the edge that
      // fills them from a cycle with a third on-time lane, which the shared
      // labels of this model never give.
      ontime_lanes = 0;
      for (int k = 0; k < LANES; k++)
        if ((wsmp_valid[0][k] | wsmp_valid[1][k] | wsmp_valid[2][k] | wsmp_valid[3][k])
            && (wsmp_ontime[0][k] | wsmp_ontime[1][k] | wsmp_ontime[2][k] | wsmp_ontime[3][k]))
          ontime_lanes++;
      if (ontime_lanes > 2)
        status_third_lane <= 1'b1;

      // weight sum and its reciprocal, edges 6 and 7
      sum = 0;
      for (int a = 0; a < APERTURES; a++)
        sum = sum + longint'(weight_port[a]);
      weight_total <= 10'(sum);
      weight_scale <= weight_scale_of(weight_total);

      // Gardner input register, beside the slicer's normalized samples
      for (int k = 0; k < LANES; k++) begin
        gardner_in_valid[k]  <= comb_valid[k];
        gardner_in_ontime[k] <= comb_ontime[k];
      end

      // Gardner detector
      last_value     = longint'(gardner_last);
      last_mid       = gardner_last_mid;
      previous_ontime = longint'(gardner_prev_ontime);
      has_previous   = gardner_has_prev;
      for (int k = 0; k < LANES; k++) begin
        gardner_valid[k] <= 1'b0;
        gardner_d[k]     <= '0;
        gardner_h6[k]    <= '0;
        if (gardner_in_valid[k]) begin
          if (gardner_in_ontime[k]) begin
            if (has_previous && last_mid) begin
              gardner_valid[k] <= 1'b1;
              gardner_d[k]     <= 13'(previous_ontime - (longint'(slice_norm[k]) >>> 1));
              gardner_h6[k]    <= 12'(last_value);
            end
            previous_ontime = (longint'(slice_norm[k]) >>> 1);
            has_previous   = 1'b1;
          end
          last_value = (longint'(slice_norm[k]) >>> 1);
          last_mid   = !gardner_in_ontime[k];
        end
      end
      gardner_last        <= 18'(last_value);
      gardner_last_mid    <= last_mid;
      gardner_prev_ontime <= 18'(previous_ontime);
      gardner_has_prev    <= has_previous;

      sum = 0;
      for (int k = 0; k < LANES; k++)
        if (gardner_valid[k])
          sum = sum + longint'(gardner_h6[k]) * longint'(gardner_d[k]);
      gardner_error <= 32'(sum);

      // loop filter
      hold   = !any_usable || !loop_enable;
      loop_p <= 32'((longint'(gardner_error) <<< 4) >>> kp_shift);
      rounding = ki_shift == 0 ? 0 : 64'sd1 <<< (ki_shift - 1);
      if (!hold) begin
        loop_i   <= 24'(saturate(longint'(loop_i) + (((longint'(gardner_error) <<< 4) + rounding) >>> ki_shift), 24));
        loop_out <= 21'(saturate(longint'(loop_p) + longint'(loop_i), 21));
      end

      // NCO
      step = NCO_ONE + longint'(signed'(nco_freq)) + longint'(loop_out);
      acc  = longint'(nco_acc);
      if (acc < -NCO_HALF) begin
        acc             = wrap_signed(acc + 2 * step, 28);
        status_drop     <= 1'b1;
        if (drop_count != 16'hFFFF)
          drop_count <= drop_count + 16'd1;
      end
      label = nco_label;
      for (int k = 0; k < LANES; k++) begin
        position = wrap_signed(acc - longint'(k) * NCO_ONE, 28);
        if (position < 5 * NCO_QUARTER) begin
          nco_strobe[k] <= 1'b1;
          nco_phase[k]  <= 12'(position >>> 14);
          nco_ontime[k] <= label;
          label          = !label;
          acc            = wrap_signed(acc + step, 28);
        end else begin
          nco_strobe[k] <= 1'b0;
          nco_phase[k]  <= '0;
          nco_ontime[k] <= 1'b0;
        end
      end
      nco_acc   <= 28'(wrap_signed(acc - LANES * NCO_ONE, 28));
      nco_label <= label;

      // PAM4 slicer, normalized samples and the gain they meet
      for (int k = 0; k < LANES; k++) begin
        slice_norm[k]   <= 13'(normalized_of(longint'(comb_data[k]), longint'(comb_level[k]),
                                             comb_level_valid[k], weight_scale));
        slice_symbol[k] <= comb_valid[k] & comb_ontime[k];
        slice_decide[k] <= comb_valid[k] & comb_ontime[k] & !comb_empty[k];
      end

      // normalization path of the lanes that stage 1 forms for a decision,
      // the weight sum first
      on_level  = 1'b0;
      on_weight = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (comb_valid[k] && comb_ontime[k] && !comb_empty[k]) begin
          if (on_level_of(longint'(comb_data[k]), longint'(comb_level[k]), comb_level_valid[k]))
            on_level = 1'b1;
          else
            on_weight = 1'b1;
        end
      end
      path_next = on_weight ? 1'b0 : (on_level ? 1'b1 : gain_path);
      gain_path <= path_next;
      slice_gain <= (path_next && !gain_path) ? 16'(GAIN_LEVEL) : gain;

      // PAM4 slicer, soft symbols and decisions
      for (int k = 0; k < LANES; k++) begin
        value   = saturate((longint'(slice_norm[k]) * longint'(slice_gain)) >>> 12, 8);
        soft_symbol[k] <= 8'(value);
        if (value >= 64)
          dec_data[2 * k +: 2] <= 2'd3;
        else if (value >= 0)
          dec_data[2 * k +: 2] <= 2'd2;
        else if (value >= -64)
          dec_data[2 * k +: 2] <= 2'd1;
        else
          dec_data[2 * k +: 2] <= 2'd0;
        dec_valid[k]  <= slice_decide[k];
        soft_valid[k] <= slice_symbol[k];
      end

      // Gain control, loaded for the level normalization where the path rises.
      // While no aperture is usable the gain holds through a rise too, and
      // only the stage gain takes the load.
      if (any_usable && path_next && !gain_path) begin
        gain <= 16'(GAIN_LEVEL);
      end else if (any_usable) begin
        sum = 0;
        for (int k = 0; k < LANES; k++) begin
          if (dec_valid[k]) begin
            value = longint'(soft_symbol[k]) < 0 ? -longint'(soft_symbol[k]) : longint'(soft_symbol[k]);
            if (dec_data[2 * k +: 2] == 2'd0 || dec_data[2 * k +: 2] == 2'd3)
              sum = sum + GAIN_OUTER - 2 * value;
            else
              sum = sum + GAIN_INNER - 2 * value;
          end
        end
        value = longint'(gain) + ((sum * longint'(gain) + 1024) >>> 11);
        if (value < 1)
          value = 1;
        if (value > GAIN_MAX)
          value = GAIN_MAX;
        gain <= 16'(value);
      end

      // decision input register
      dec_in_valid <= dec_valid;
      dec_in_data  <= dec_data;

      // reference aperture
      lowest        = ref_index;
      lowest_joined = ref_index;
      found_joined  = 1'b0;
      for (int a = APERTURES - 1; a >= 0; a--) begin
        if (usable[a])
          lowest = 2'(a);
        if (joined[a]) begin
          lowest_joined = 2'(a);
          found_joined  = 1'b1;
        end
      end

      // strongest aperture among those joined for two edges or more
      strongest       = ref_index;
      strongest_level = 0;
      for (int a = 0; a < APERTURES; a++) begin
        if (joined[a] && joined_before[a][1] && longint'(wsmp_level[a]) > strongest_level) begin
          strongest       = 2'(a);
          strongest_level = longint'(wsmp_level[a]);
        end
      end
      for (int a = 0; a < APERTURES; a++)
        joined_before[a] <= {joined_before[a][0], joined[a]};

      // the clearest usable aperture other than the reference, the lowest
      // number on a tie; dim: another's clarity two steps or more above the
      // reference's; outshone: such an aperture whose light is also above
      // four times the reference's (its code plus 8)
      clearest         = '0;
      clearest_clarity = 0;
      outshone_now     = 1'b0;
      dim_now          = 1'b0;
      for (int a = 0; a < APERTURES; a++) begin
        if (usable[a] && 2'(a) != ref_index && clarity_of(a) > clearest_clarity) begin
          clearest         = 2'(a);
          clearest_clarity = clarity_of(a);
        end
        if (usable[a] && 2'(a) != ref_index && clarity_of(int'(ref_index)) + 1 < clarity_of(a)) begin
          dim_now = 1'b1;
          if (longint'(light[ref_index]) + 8 < longint'(light[a]))
            outshone_now = 1'b1;
        end
      end
      outshone_now = outshone_now && usable[ref_index] && strongest_level == 0 && clarity[ref_index] != 6'd0;
      dim_now      = dim_now && usable[ref_index] && strongest_level == 0 && clarity[ref_index] != 6'd0;

      reference_next = ref_index;
      if (!usable[ref_index]) begin
        if (strongest_level > 0)
          reference_next = strongest;
        else
          reference_next = found_joined ? lowest_joined : lowest;
      end else if (4 * longint'(wsmp_level[ref_index]) < strongest_level) begin
        reference_next = strongest;
      end else if (((outshone && outshone_edges == 8'd255) || (dim && dim_edges == 13'd8191)) && usable[outshone_by]) begin
        reference_next = outshone_by;
      end
      ref_index <= reference_next;

      outshone    <= outshone_now && reference_next == ref_index;
      outshone_by <= clearest;
      if (!outshone || reference_next != ref_index)
        outshone_edges <= '0;
      else if (outshone_edges != 8'd255)
        outshone_edges <= outshone_edges + 8'd1;
      dim <= dim_now && reference_next == ref_index;
      if (!dim || reference_next != ref_index)
        dim_edges <= '0;
      else if (dim_edges != 13'd8191)
        dim_edges <= dim_edges + 13'd1;

      // beat packing, edge 10
      pending        = pack_pending;
      pending_symbol = pack_symbol;
      beat_ready     = 1'b0;
      beat           = '0;
      if (any_usable) begin
        for (int k = 0; k < LANES; k++) begin
          if (soft_valid[k]) begin
            if (pending) begin
              beat       = {soft_symbol[k], pending_symbol};
              beat_ready = 1'b1;
              pending    = 1'b0;
            end else begin
              pending_symbol = soft_symbol[k];
              pending        = 1'b1;
            end
          end
        end
      end
      pack_pending <= pending;
      pack_symbol  <= pending_symbol;
      beat_valid   <= beat_ready;
      beat_data    <= beat;

      // framer FIFO, edge 11
      load   = frm_ready || !frm_valid;
      bypass = load && (fifo_count == 0);
      pop    = load && (fifo_count != 0);
      push   = beat_valid && !bypass && ((fifo_count != 6'(FIFO_DEPTH)) || pop);
      if (pop)
        fifo_read <= fifo_read + 5'd1;
      if (push) begin
        fifo[fifo_write] <= beat_data;
        fifo_write       <= fifo_write + 5'd1;
      end
      if (beat_valid && !bypass && !push) begin
        status_overflow <= 1'b1;
        if (ovf_count != 16'hFFFF)
          ovf_count <= ovf_count + 16'd1;
      end
      fifo_count <= fifo_count + 6'(push) - 6'(pop);

      // counter clears win over the counts
      if (clear_drop_count)
        drop_count <= '0;
      if (clear_ovf_count)
        ovf_count <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Framer output register
  // --------------------------------------------------------------------------

  // Cleared on clk by the registered reset, one edge after the rest of the
  // core, so a beat on offer still moves at that edge where frm_ready is high.
  always @(posedge clk) begin : framer_output
    if (!core_rst_n) begin
      frm_valid <= 1'b0;
      frm_data  <= '0;
    end else if (frm_ready || !frm_valid) begin
      frm_valid <= (fifo_count != 0) || beat_valid;
      if (fifo_count != 0)
        frm_data <= fifo[fifo_read];
      else if (beat_valid)
        frm_data <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // A write is queued with its time and applied by the core process at the
  // first rising edge of clk after the call, so the register holds the new
  // value from that edge on. A call made in the time step of a rising edge
  // is applied at the edge after it, whatever the order of the processes.
  // Writes are ignored while the core is in reset.
  task automatic write_reg(input int node, input int addr, input int data);
    register_write request;
    if (!core_rst_n)
      return;
    request.node   = node;
    request.addr   = addr;
    request.data   = data;
    request.issued = $realtime;
    write_queue.push_back(request);
  endtask

  // Returns -1 for an address that the node does not decode. MBIST is not
  // modelled, so the MBIST done and fail bits of both STATUS registers read 0.
  function automatic int read_reg(input int node, input int addr);
    int a;
    if (node == 0) begin
      case (addr)
        'h00: return int'({15'd0, loop_enable});
        'h01: return int'({12'd0, kp_shift});
        'h02: return int'({11'd0, ki_shift});
        'h03: return int'(nco_freq);
        'h04: return int'({15'd0, test_start});
        'h08: return int'({2'd0, ref_index, ap_usable, 2'd0, status_third_lane, 2'd0,
                           status_overflow, status_drop, status_reset});
        'h09: return int'(drop_count);
        'h0A: return int'(ovf_count);
        'h0B: return int'(DEVICE_ID);
        'h0C: return int'(gain);
        default: return -1;
      endcase
    end
    if (node >= 1 && node <= APERTURES) begin
      a = node - 1;
      case (addr)
        'h00: return int'({14'd0, ap_hold[a], ap_enable[a]});
        'h01: return int'({7'd0, coarse[a]});
        'h02: return int'({8'd0, erase_limit[a]});
        'h03: return int'({12'd0, track_shift[a]});
        'h04: return int'({4'd0, weight_shift[a], weight_init[a]});
        'h08: return int'({9'd0, status_held_out[a], weight_port[a] != 8'd0, 1'b0,
                           status_ap_reset[a], status_range[a], filled[a], usable[a]});
        'h09: return int'({11'd0, sel[a]});
        'h0A: return int'(fine[a][17:2]);
        'h0B: return int'({8'd0, weight[a]});
        'h0C: return int'({8'd0, erase_run[a]});
        default: return -1;
      endcase
    end
    return -1;
  endfunction

endmodule
