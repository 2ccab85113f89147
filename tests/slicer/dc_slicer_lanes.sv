// ============================================================================
// dc_slicer_lanes.sv : per-lane lane sums, levels and slicer
// ============================================================================

// Reference for the slot test: the combiner register and the slicer of
// release 1.4 computed in every lane from the partitions' ports, with no
// slots. Read only by tests/slicer.

module dc_slicer_lanes
  import dc_pkg::*;
#(
  parameter int NORM_DATA_W = 13
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   any_usable,

  input  logic [3:0][LANES-1:0]                  wsmp_valid,
  input  logic [3:0][LANES-1:0]                  wsmp_ontime,
  input  logic [3:0][LANES-1:0]                  wsmp_erased,
  input  logic [3:0][LANES-1:0][WSMP_W-1:0]      wsmp_data,
  input  logic [3:0]                             wsmp_active,
  input  logic [3:0][WSMP_W-1:0]                 wsmp_amplitude,
  input  logic [3:0][WEIGHT_W-1:0]               wsmp_weight,

  output logic [LANES-1:0][NORM_DATA_W-1:0]      norm_data,
  output logic [LANES-1:0][SOFT_W-1:0]           soft_symbol,
  output logic [LANES-1:0]                       soft_valid,
  output logic [LANES-1:0]                       dec_valid,
  output logic [LANES-1:0][CODE_W-1:0]           dec_data,
  output logic [GAIN_W-1:0]                      gain
);

  localparam int APERTURES = 4;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    if (value > high)
      return high;
    if (value < -high - 64'sd1)
      return -high - 64'sd1;
    return value;
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = 0;
    for (int b = 0; b < 32; b++)
      if (value[b])
        position = b;
    return position;
  endfunction

  // c * 16 / W through W's leading seven bits
  function automatic longint by_weight_sum(input longint lane_sum, input longint weights);
    int     exponent;
    longint mantissa;
    if (weights == 0)
      return saturate((lane_sum * 128) >>> 11, NORM_DATA_W);
    exponent = leading_one(weights);
    mantissa = (exponent >= 6) ? weights >> (exponent - 6) : weights << (6 - exponent);
    return saturate((lane_sum * (8192 / mantissa)) >>> (exponent + 3), NORM_DATA_W);
  endfunction

  // lane sum with P's leading one at bit 10, before saturation
  function automatic longint shifted_sum(input longint lane_sum, input longint level);
    int exponent;
    exponent = leading_one(level);
    return (exponent <= 10) ? lane_sum <<< (10 - exponent) : lane_sum >>> (exponent - 10);
  endfunction

  // a lane without a whole level, or whose shifted sum saturates, keeps the
  // weight sum
  function automatic logic by_level_taken(input longint lane_sum, input longint level, input logic whole);
    longint shifted;
    shifted = shifted_sum(lane_sum, level);
    return whole && level != 0 && shifted == saturate(shifted, 16);
  endfunction

  // 110 c / P through round(14080 / m) of P's leading seven bits
  function automatic longint by_level(input longint lane_sum, input longint level);
    int     exponent;
    longint mantissa;
    exponent = leading_one(level);
    if (exponent <= 10)
      mantissa = (level << (10 - exponent)) >> 4;
    else
      mantissa = (level >> (exponent - 10)) >> 4;
    return saturate((shifted_sum(lane_sum, level) * ((2 * 14080 + mantissa) / (2 * mantissa))) >>> 11,
                    NORM_DATA_W);
  endfunction

  // ==========================================================================
  // Lane sums and levels, edge 7
  // ==========================================================================

  longint lane_sum   [LANES];
  longint lane_level [LANES];
  logic   lane_whole [LANES];
  logic   lane_valid [LANES];
  logic   lane_ontime [LANES];
  logic   lane_empty [LANES];
  longint weight_sum;
  longint weights;

  always @(posedge clk or negedge rst_n) begin
    longint sum;
    longint level;
    logic   heard;
    logic   whole;
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        lane_sum[k]    <= 0;
        lane_level[k]  <= 0;
        lane_whole[k]  <= 1'b0;
        lane_valid[k]  <= 1'b0;
        lane_ontime[k] <= 1'b0;
        lane_empty[k]  <= 1'b1;
      end
      weight_sum <= 0;
      weights    <= 0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        sum   = 0;
        level = 0;
        heard = 1'b0;
        whole = 1'b1;
        for (int a = 0; a < APERTURES; a++) begin
          sum = sum + longint'($signed(wsmp_data[a][k]));
          if (wsmp_active[a] && !wsmp_erased[a][k]) begin
            heard = 1'b1;
            level = level + longint'(wsmp_amplitude[a]);
            if (wsmp_amplitude[a] == '0)
              whole = 1'b0;
          end
        end
        lane_sum[k]    <= sum;
        lane_level[k]  <= level;
        lane_whole[k]  <= level != 0 && whole;
        lane_valid[k]  <= wsmp_valid[0][k] | wsmp_valid[1][k] | wsmp_valid[2][k] | wsmp_valid[3][k];
        lane_ontime[k] <= wsmp_ontime[0][k] | wsmp_ontime[1][k] | wsmp_ontime[2][k] | wsmp_ontime[3][k];
        lane_empty[k]  <= !heard;
      end

      // the weight sum of edge 6 meets the lane sums of edge 7
      sum = 0;
      for (int a = 0; a < APERTURES; a++)
        sum = sum + longint'(wsmp_weight[a]);
      weight_sum <= sum;
      weights    <= weight_sum;
    end
  end

  // ==========================================================================
  // Stage 1, edge 8, and stage 2, edge 9
  // ==========================================================================

  longint stage_gain;
  logic   lane_symbol [LANES];
  logic   lane_decide [LANES];
  logic   gain_path;

  always @(posedge clk or negedge rst_n) begin
    longint value;
    longint error;
    longint next_gain;
    logic   on_level;
    logic   on_weight;
    logic   path_next;
    if (!rst_n) begin
      norm_data   <= '0;
      soft_symbol <= '0;
      soft_valid  <= '0;
      dec_valid   <= '0;
      dec_data    <= '0;
      stage_gain  <= 0;
      gain        <= GAIN_W'(256);
      gain_path   <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        lane_symbol[k] <= 1'b0;
        lane_decide[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (by_level_taken(lane_sum[k], lane_level[k], lane_whole[k]))
          norm_data[k] <= NORM_DATA_W'(by_level(lane_sum[k], lane_level[k]));
        else
          norm_data[k] <= NORM_DATA_W'(by_weight_sum(lane_sum[k], weights));
        lane_symbol[k] <= lane_valid[k] && lane_ontime[k];
        lane_decide[k] <= lane_valid[k] && lane_ontime[k] && !lane_empty[k];
      end

      // normalization path of the lanes formed for a decision, edge 8
      on_level  = 1'b0;
      on_weight = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && lane_ontime[k] && !lane_empty[k]) begin
          if (by_level_taken(lane_sum[k], lane_level[k], lane_whole[k]))
            on_level = 1'b1;
          else
            on_weight = 1'b1;
        end
      end
      path_next = on_weight ? 1'b0 : (on_level ? 1'b1 : gain_path);
      gain_path <= path_next;
      stage_gain <= (path_next && !gain_path) ? 1192 : longint'(gain);

      for (int k = 0; k < LANES; k++) begin
        value = saturate((longint'($signed(norm_data[k])) * stage_gain) >>> 12, SOFT_W);
        soft_symbol[k] <= SOFT_W'(value);
        dec_data[k]    <= (value >= 64) ? 2'd3 : (value >= 0) ? 2'd2 : (value >= -64) ? 2'd1 : 2'd0;
        soft_valid[k]  <= lane_symbol[k];
        dec_valid[k]   <= lane_decide[k];
      end

      // Gain, edge 10, or the load of edge 8 in its place. While no aperture
      // is usable the gain holds through a rise of the path too, and only
      // the stage gain takes the load.
      if (path_next && !gain_path && any_usable) begin
        gain <= GAIN_W'(1192);
      end else if (any_usable) begin
        error = 0;
        for (int k = 0; k < LANES; k++) begin
          value = longint'($signed(soft_symbol[k]));
          // Target 160 for an outer decision (code 0 or 3), 96 for an inner one
          if (dec_valid[k])
            error = error + ((value >= 64 || value < -64) ? 160 : 96) - 2 * ((value < 0) ? -value : value);
        end
        next_gain = longint'(gain) + ((error * longint'(gain) + 1024) >>> 11);
        next_gain = (next_gain < 1) ? 1 : (next_gain > 65535) ? 65535 : next_gain;
        gain <= GAIN_W'(next_gain);
      end
    end
  end

endmodule
