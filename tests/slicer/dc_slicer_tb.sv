// ============================================================================
// dc_slicer_tb.sv : slot slicer against a per-lane slicer
// ============================================================================

`timescale 1ns/1ps

module dc_slicer_tb;

  import dc_pkg::*;

  localparam int APERTURES   = 4;
  localparam int NORM_DATA_W = 13;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Partition ports
  // ==========================================================================

  logic [APERTURES-1:0][LANES-1:0]              wsmp_valid     = '0;
  logic [APERTURES-1:0][LANES-1:0]              wsmp_ontime    = '0;
  logic [APERTURES-1:0][LANES-1:0]              wsmp_erased    = '0;
  logic [APERTURES-1:0][LANES-1:0][WSMP_W-1:0]  wsmp_data      = '0;
  logic [APERTURES-1:0]                         wsmp_active    = '0;
  logic [APERTURES-1:0][WSMP_W-1:0]             wsmp_amplitude = '0;
  logic [APERTURES-1:0][WEIGHT_W-1:0]           wsmp_weight    = '0;
  logic                                         any_usable     = 1'b0;

  // ==========================================================================
  // Combiner and slot slicer, as the top wires them, and the reference
  // ==========================================================================

  logic [LANES-1:0]                   next_symbol;
  logic [LANES-1:0]                   comb_valid;
  logic [LANES-1:0]                   comb_ontime;
  logic [LANES-1:0]                   comb_empty;
  logic [LANES-1:0][COMB_W-1:0]       comb_data;
  logic [LANES-1:0]                       comb_level_valid;
  logic [LANES-1:0][LEVEL_EXPONENT_W-1:0] comb_level_exponent;
  logic [LANES-1:0][LEVEL_MANTISSA_W-1:0] comb_level_mantissa;
  logic                               third_lane;

  logic [LANES-1:0][NORM_DATA_W-1:0]  norm_data     [2];
  logic [LANES-1:0][SOFT_W-1:0]       soft_symbol   [2];
  logic [LANES-1:0]                   soft_valid    [2];
  logic [LANES-1:0]                   dec_valid     [2];
  logic [LANES-1:0][CODE_W-1:0]       dec_data      [2];
  logic [GAIN_W-1:0]                  gain          [2];

  dc_combiner u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .wsmp_valid     (wsmp_valid),
    .wsmp_ontime    (wsmp_ontime),
    .wsmp_erased    (wsmp_erased),
    .wsmp_data      (wsmp_data),
    .wsmp_active    (wsmp_active),
    .wsmp_amplitude (wsmp_amplitude),
    .next_symbol    (next_symbol),
    .comb_valid     (comb_valid),
    .comb_ontime    (comb_ontime),
    .comb_empty     (comb_empty),
    .comb_data      (comb_data),
    .comb_level_valid    (comb_level_valid),
    .comb_level_exponent (comb_level_exponent),
    .comb_level_mantissa (comb_level_mantissa)
  );

  dc_pam4_slicer #(
    .NORM_DATA_W (NORM_DATA_W)
  ) u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .any_usable     (any_usable),
    .next_symbol    (next_symbol),
    .comb_valid     (comb_valid),
    .comb_ontime    (comb_ontime),
    .comb_empty     (comb_empty),
    .comb_data      (comb_data),
    .comb_level_valid    (comb_level_valid),
    .comb_level_exponent (comb_level_exponent),
    .comb_level_mantissa (comb_level_mantissa),
    .wsmp_weight    (wsmp_weight),
    .norm_data      (norm_data[0]),
    .soft_symbol    (soft_symbol[0]),
    .soft_valid     (soft_valid[0]),
    .dec_valid      (dec_valid[0]),
    .dec_data       (dec_data[0]),
    .gain           (gain[0]),
    .third_lane     (third_lane)
  );

  dc_slicer_lanes #(
    .NORM_DATA_W (NORM_DATA_W)
  ) u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .any_usable     (any_usable),
    .wsmp_valid     (wsmp_valid),
    .wsmp_ontime    (wsmp_ontime),
    .wsmp_erased    (wsmp_erased),
    .wsmp_data      (wsmp_data),
    .wsmp_active    (wsmp_active),
    .wsmp_amplitude (wsmp_amplitude),
    .wsmp_weight    (wsmp_weight),
    .norm_data      (norm_data[1]),
    .soft_symbol    (soft_symbol[1]),
    .soft_valid     (soft_valid[1]),
    .dec_valid      (dec_valid[1]),
    .dec_data       (dec_data[1]),
    .gain           (gain[1])
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint compared   = 0;
  longint symbols    = 0;
  longint one_symbol = 0;
  longint two_symbol = 0;
  longint levelled   = 0;
  longint weighted   = 0;
  longint saturated  = 0;
  longint partial    = 0;
  longint path_rises = 0;
  longint mismatches = 0;

  task automatic mismatch(input string what, input int cycle);
    mismatches++;
    if (mismatches <= 8) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic compare(input int cycle);
    compared++;
    if (gain[0] !== gain[1]) begin
      mismatch($sformatf("gain %0d against %0d", gain[0], gain[1]), cycle);
    end
    if (soft_valid[0] !== soft_valid[1] || dec_valid[0] !== dec_valid[1]) begin
      mismatch($sformatf("flags %b %b against %b %b", soft_valid[0], dec_valid[0],
                         soft_valid[1], dec_valid[1]), cycle);
    end
    if ($countones(soft_valid[1]) == 1) begin
      one_symbol++;
    end
    if ($countones(soft_valid[1]) == 2) begin
      two_symbol++;
    end
    for (int k = 0; k < LANES; k++) begin
      if (norm_data[0][k] !== norm_data[1][k]) begin
        mismatch($sformatf("lane %0d norm %0d against %0d", k, $signed(norm_data[0][k]),
                           $signed(norm_data[1][k])), cycle);
      end
      if (soft_valid[1][k]) begin
        symbols++;
        if (soft_symbol[0][k] !== soft_symbol[1][k]) begin
          mismatch($sformatf("lane %0d soft %0d against %0d", k, $signed(soft_symbol[0][k]),
                             $signed(soft_symbol[1][k])), cycle);
        end
      end
      if (dec_valid[1][k] && dec_data[0][k] !== dec_data[1][k]) begin
        mismatch($sformatf("lane %0d code %0d against %0d", k, dec_data[0][k], dec_data[1][k]), cycle);
      end
    end
  endtask

  // lanes that the first stage normalizes by their level or by the weight
  // sum, lanes with a level whose shifted sum saturates, and the moves of
  // the decisions to the level normalization
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (u_lanes.by_level_taken(u_lanes.lane_sum[k], u_lanes.lane_level[k], u_lanes.lane_whole[k])) begin
          levelled++;
        end else if (u_lanes.lane_sum[k] != 0) begin
          weighted++;
        end
        if (u_lanes.lane_whole[k]
            && !u_lanes.by_level_taken(u_lanes.lane_sum[k], u_lanes.lane_level[k], u_lanes.lane_whole[k])) begin
          saturated++;
        end
        if (u_lanes.lane_level[k] != 0 && !u_lanes.lane_whole[k]) begin
          partial++;
        end
      end
    end
  end

  logic path_before = 1'b0;

  always @(negedge clk) begin
    if (rst_n && u_lanes.gain_path && !path_before) begin
      path_rises++;
    end
    path_before = u_lanes.gain_path;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // Labels alternate over the strobes as the NCO gives them, so that a cycle
  // carries at most two on-time lanes. The bad run adds a third once.
  logic label = 1'b1;

  // a weighted sample near a symbol level, or any 16-bit value
  function automatic logic [WSMP_W-1:0] weighted_sample(input int amplitude);
    int level;
    int value;
    if ($urandom_range(0, 3) == 0) begin
      return WSMP_W'($urandom);
    end
    level = 2 * int'($urandom_range(0, 3)) - 3;
    value = level * amplitude + int'($urandom_range(0, 2 * amplitude / 8 + 2)) - amplitude / 8 - 1;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return WSMP_W'(value);
  endfunction

  task automatic draw(input int cycle, input bit third);
    logic [LANES-1:0] valid;
    logic [LANES-1:0] ontime;
    valid = LANES'($urandom_range(0, 15));
    if ($urandom_range(0, 9) != 0) begin
      valid = '1;
    end
    for (int k = 0; k < LANES; k++) begin
      ontime[k] = 1'b0;
      if (valid[k]) begin
        ontime[k] = label;
        label     = !label;
      end
    end
    if (third) begin
      valid  = '1;
      ontime = 4'b1011;
    end

    if (cycle % 37 == 0) begin
      for (int a = 0; a < APERTURES; a++) begin
        case ($urandom_range(0, 5))
          0:       wsmp_amplitude[a] = '0;
          1:       wsmp_amplitude[a] = WSMP_W'($urandom_range(1, 64));
          2:       wsmp_amplitude[a] = WSMP_W'($urandom_range(65, 2047));
          default: wsmp_amplitude[a] = WSMP_W'($urandom_range(2048, 32767));
        endcase
      end
    end
    if (cycle % 97 == 0) begin
      for (int a = 0; a < APERTURES; a++) begin
        wsmp_weight[a] = ($urandom_range(0, 4) == 0) ? '0 : WEIGHT_W'($urandom_range(0, 255));
        wsmp_active[a] = $urandom_range(0, 5) != 0;
      end
    end
    if (cycle % 53 == 0) begin
      any_usable = $urandom_range(0, 7) != 0;
    end

    for (int a = 0; a < APERTURES; a++) begin
      wsmp_valid[a]  = valid;
      wsmp_ontime[a] = ontime;
      for (int k = 0; k < LANES; k++) begin
        wsmp_erased[a][k] = wsmp_active[a] && $urandom_range(0, 5) == 0;
        if (!wsmp_active[a] || wsmp_erased[a][k] || !valid[k]) begin
          wsmp_data[a][k] = ($urandom_range(0, 15) == 0) ? WSMP_W'($urandom) : '0;
        end else begin
          wsmp_data[a][k] = weighted_sample(int'(wsmp_amplitude[a]));
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int seed;
    int bad;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bad=%d", bad)) bad = 0;
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      draw(cycle, bad != 0 && cycle == cycles / 2);
      @(negedge clk);
      compare(cycle);
    end

    $display("SLOTS compared %0d cycles, %0d symbols, %0d cycles with one symbol, %0d with two, %0d lanes by level, %0d by weight sum, %0d saturated, %0d with a level but an aperture at 0, %0d rises to the level, %0d mismatches",
             compared, symbols, one_symbol, two_symbol, levelled, weighted, saturated, partial, path_rises, mismatches);
    if (mismatches == 0 && symbols > 0 && one_symbol > 0 && two_symbol > 0 && levelled > 0 && weighted > 0
        && partial > 0 && path_rises > 0) begin
      $display("SLOTS PASS");
    end else begin
      $display("SLOTS FAIL");
      $error("slot slicer differs from the reference");
    end
    $finish;
  end

endmodule
