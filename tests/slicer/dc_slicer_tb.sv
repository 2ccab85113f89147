// ============================================================================
// dc_slicer_tb.sv : slot slicer against the slicer of release 1.1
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
  // Stimulus
  // ==========================================================================

  logic [LANES-1:0]                   next_valid     = '0;
  logic [LANES-1:0]                   next_ontime    = '0;
  logic [LANES-1:0][3:0]              next_erased    = '0;
  logic [LANES-1:0]                   next_empty     = '1;
  logic [LANES-1:0][COMB_W-1:0]       next_data      = '0;
  logic [3:0][WSMP_W-1:0]             wsmp_amplitude = '0;
  logic [3:0][WEIGHT_W-1:0]           wsmp_weight    = '0;
  logic                               any_usable     = 1'b0;

  // Combiner register, as the design has it
  logic [LANES-1:0]                   comb_valid;
  logic [LANES-1:0]                   comb_ontime;
  logic [LANES-1:0][3:0]              comb_erased;
  logic [LANES-1:0]                   comb_empty;
  logic [LANES-1:0][COMB_W-1:0]       comb_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid  <= '0;
      comb_ontime <= '0;
      comb_erased <= '0;
      comb_empty  <= '1;
      comb_data   <= '0;
    end else begin
      comb_valid  <= next_valid;
      comb_ontime <= next_ontime;
      comb_erased <= next_erased;
      comb_empty  <= next_empty;
      comb_data   <= next_data;
    end
  end

  // ==========================================================================
  // Slot slicer and reference
  // ==========================================================================

  logic [LANES-1:0][NORM_DATA_W-1:0]  norm_data     [2];
  logic [LANES-1:0][SOFT_W-1:0]       soft_symbol   [2];
  logic [LANES-1:0]                   soft_valid    [2];
  logic [LANES-1:0]                   dec_valid     [2];
  logic [LANES-1:0][CODE_W-1:0]       dec_data      [2];
  logic [GAIN_W-1:0]                  gain          [2];

  dc_pam4_slicer #(
    .NORM_DATA_W (NORM_DATA_W)
  ) u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .any_usable     (any_usable),
    .next_symbol    (next_valid & next_ontime),
    .next_erased    (next_erased),
    .comb_valid     (comb_valid),
    .comb_ontime    (comb_ontime),
    .comb_empty     (comb_empty),
    .comb_data      (comb_data),
    .wsmp_amplitude (wsmp_amplitude),
    .wsmp_weight    (wsmp_weight),
    .norm_data      (norm_data[0]),
    .soft_symbol    (soft_symbol[0]),
    .soft_valid     (soft_valid[0]),
    .dec_valid      (dec_valid[0]),
    .dec_data       (dec_data[0]),
    .gain           (gain[0])
  );

  dc_slicer_lanes #(
    .NORM_DATA_W (NORM_DATA_W)
  ) u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .any_usable     (any_usable),
    .comb_valid     (comb_valid),
    .comb_ontime    (comb_ontime),
    .comb_erased    (comb_erased),
    .comb_empty     (comb_empty),
    .comb_data      (comb_data),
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
        mismatch($sformatf("lane %0d norm %0d against %0d", k, norm_data[0][k], norm_data[1][k]), cycle);
      end
      if (soft_valid[1][k]) begin
        symbols++;
        if (soft_symbol[0][k] !== soft_symbol[1][k]) begin
          mismatch($sformatf("lane %0d soft %0d against %0d", k, soft_symbol[0][k], soft_symbol[1][k]), cycle);
        end
      end
      if (dec_valid[1][k] && dec_data[0][k] !== dec_data[1][k]) begin
        mismatch($sformatf("lane %0d code %0d against %0d", k, dec_data[0][k], dec_data[1][k]), cycle);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Labels alternate over the strobes as the NCO gives them, so that a cycle
  // carries at most two on-time lanes. The bad run adds a third once.
  logic label = 1'b1;

  task automatic draw(input int cycle, input bit third);
    next_valid  = LANES'($urandom_range(0, 15));
    if ($urandom_range(0, 9) != 0) begin
      next_valid = '1;
    end
    for (int k = 0; k < LANES; k++) begin
      next_ontime[k] = 1'b0;
      if (next_valid[k]) begin
        next_ontime[k] = label;
        label          = !label;
      end
      next_erased[k] = ($urandom_range(0, 3) == 0) ? 4'($urandom_range(0, 15)) : 4'h0;
      next_empty[k]  = $urandom_range(0, 31) == 0;
      case ($urandom_range(0, 3))
        0:       next_data[k] = COMB_W'($signed($urandom_range(0, 4095)) - 2048);
        1:       next_data[k] = COMB_W'($signed($urandom_range(0, 65535)) - 32768);
        default: next_data[k] = COMB_W'($urandom);
      endcase
    end
    if (third) begin
      next_valid  = '1;
      next_ontime = 4'b1011;
    end
    if (cycle % 97 == 0) begin
      for (int a = 0; a < APERTURES; a++) begin
        wsmp_weight[a] = ($urandom_range(0, 4) == 0) ? '0 : WEIGHT_W'($urandom_range(0, 255));
      end
    end
    if (cycle % 331 == 0) begin
      for (int a = 0; a < APERTURES; a++) begin
        wsmp_amplitude[a] = ($urandom_range(0, 5) == 0) ? '0 : WSMP_W'($urandom_range(0, 40000));
      end
    end
    if (cycle % 53 == 0) begin
      any_usable = $urandom_range(0, 7) != 0;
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

    $display("SLOTS compared %0d cycles, %0d symbols, %0d cycles with one symbol, %0d with two, %0d mismatches",
             compared, symbols, one_symbol, two_symbol, mismatches);
    if (mismatches == 0 && symbols > 0 && one_symbol > 0 && two_symbol > 0) begin
      $display("SLOTS PASS");
    end else begin
      $display("SLOTS FAIL");
      $error("slot slicer differs from the reference");
    end
    $finish;
  end

endmodule
