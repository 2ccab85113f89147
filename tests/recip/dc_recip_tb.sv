// ============================================================================
// dc_recip_tb.sv : weight-sum reciprocal against 16 / W
// ============================================================================

`timescale 1ns/1ps

module dc_recip_tb;

  import dc_pkg::*;

  localparam int  APERTURES = 4;
  localparam int  MAX_SUM   = 4 * 255;
  localparam real TOLERANCE = 0.016;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0][WEIGHT_W-1:0]           wsmp_weight = '0;
  logic [LANES-1:0][COMB_W-1:0]       comb_data   = '0;
  logic [3:0][WSMP_W-1:0]             wsmp_amplitude = '0;
  logic [LANES-1:0][12:0]             norm_data;
  logic [LANES-1:0][SOFT_W-1:0]       soft_symbol;
  logic [LANES-1:0]                   soft_valid;
  logic [LANES-1:0]                   dec_valid;
  logic [LANES-1:0][CODE_W-1:0]       dec_data;
  logic [GAIN_W-1:0]                  gain;

  dc_pam4_slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .any_usable     (1'b0),
    .next_symbol    ('0),
    .next_erased    ('0),
    .comb_valid     ('0),
    .comb_ontime    ('0),
    .comb_empty     ('0),
    .comb_data      (comb_data),
    .wsmp_amplitude (wsmp_amplitude),
    .wsmp_weight    (wsmp_weight),
    .norm_data      (norm_data),
    .soft_symbol    (soft_symbol),
    .soft_valid     (soft_valid),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .gain           (gain)
  );

  int  failures = 0;
  real worst    = 0.0;
  int  worst_at = 0;
  real mean     = 0.0;
  real jump     = 0.0;
  int  jump_at  = 0;
  real previous = 0.0;

  initial begin
    int  remaining;
    int  scale;
    int  shift;
    real factor;
    real error;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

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
      mean  += ((error < 0.0) ? -error : error) / real'(MAX_SUM);
      if (((error < 0.0) ? -error : error) > worst) begin
        worst    = (error < 0.0) ? -error : error;
        worst_at = total;
      end
      if (total > 1 && ((error - previous < 0.0) ? previous - error : error - previous) > jump) begin
        jump    = (error - previous < 0.0) ? previous - error : error - previous;
        jump_at = total;
      end
      previous = error;

      if (((error < 0.0) ? -error : error) > TOLERANCE) begin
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

    $display("RECIP largest error %0.3f%% at W %0d, mean %0.3f%%", 100.0 * worst, worst_at, 100.0 * mean);
    $display("RECIP largest jump %0.3f%% between W %0d and %0d", 100.0 * jump, jump_at - 1, jump_at);
    if (failures == 0)
      $display("RECIP PASS, W 0 to %0d within %0.1f%%", MAX_SUM, 100.0 * TOLERANCE);
    else
      $display("RECIP FAIL, %0d sums", failures);
    $finish;
  end

endmodule
