// ============================================================================
// dc_scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module dc_scan_shift_tb;

`ifdef SCAN_TOP
  localparam int    CHAINS = 16;
  localparam string LEVEL  = "maar_dc";
`else
  localparam int    CHAINS = 4;
  localparam string LEVEL  = "dc_aperture";
`endif

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  WINDOW          = 256;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

`ifdef SCAN_TOP
  maar_dc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .adc0_valid     (1'b0),
    .adc0_data      (40'd0),
    .adc0_ovr       (4'd0),
    .adc1_valid     (1'b0),
    .adc1_data      (40'd0),
    .adc1_ovr       (4'd0),
    .adc2_valid     (1'b0),
    .adc2_data      (40'd0),
    .adc2_ovr       (4'd0),
    .adc3_valid     (1'b0),
    .adc3_data      (40'd0),
    .adc3_ovr       (4'd0),
    .frm_valid      (),
    .frm_ready      (1'b1),
    .frm_data       (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (),
    .mbist_fail     (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The top clocks the partition's ring domain from clk in test mode
  dc_aperture dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ap_index       (2'd0),
    .adc_valid      (1'b0),
    .adc_data       (40'd0),
    .adc_ovr        (4'd0),
    .ap_usable      (),
    .ref_index      (2'd0),
    .wsmp_valid     (),
    .wsmp_ontime    (),
    .wsmp_data      (),
    .nco_phase      (48'd0),
    .nco_strobe     (4'd0),
    .nco_ontime     (4'd0),
    .dec_valid      (4'd0),
    .dec_data       (8'd0),
    .mbist_en       (1'b0),
    .mbist_addr     (9'd0),
    .mbist_wdata    (16'd0),
    .mbist_we       (1'b0),
    .mbist_re       (1'b0),
    .mbist_cmp      (1'b0),
    .mbist_fail     (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================

  int unsigned length   [CHAINS];
  int unsigned inverted [CHAINS];
  int unsigned longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain_inverted%0d=%%d", c), inverted[c])) begin
        $error("SCAN FAIL %s: no traced length for chain %0d", LEVEL, c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A seven-bit LFSR a chain, each from its own seed, so that two chains
  // swapped between their pins show as wrong bits
  logic [6:0]  lfsr      [CHAINS];
  logic        sent      [CHAINS][$];
  int          first_out [CHAINS];
  int          compared  [CHAINS];
  int          wrong     [CHAINS];
  int          failures  = 0;

  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]      = 7'(c * 9 + 1);
      first_out[c] = -1;
      compared[c]  = 0;
      wrong[c]     = 0;
      sent[c].push_back(1'bx);
    end

    // Bit k enters before rising edge k and is sampled after edge k + length - 1
    for (int cycle = 0; cycle <= longest + WINDOW; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (cycle > 0 && first_out[c] < 0 && !$isunknown(scan_out[c]))
          first_out[c] = cycle;
        if (cycle >= length[c] && cycle < length[c] + WINDOW) begin
          expected = sent[c][cycle - length[c] + 1] ^ inverted[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("%s chain %0d: shift %0d gave %b, expected %b", LEVEL, c, cycle, scan_out[c], expected);
          end
        end
        scan_in[c] = lfsr[c][0];
        sent[c].push_back(lfsr[c][0]);
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][1], lfsr[c][6:1]};
      end
    end

    // ========================================================================
    // Results
    // ========================================================================

    for (int c = 0; c < CHAINS; c++) begin
      if (first_out[c] == int'(length[c]) && wrong[c] == 0 && length[c] > 0) begin
        $display("SCAN PASS %s chain %0d: %0d flops, first bit out after %0d shifts, %0d bits compared",
                 LEVEL, c, length[c], first_out[c], compared[c]);
      end else begin
        failures++;
        $display("SCAN FAIL %s chain %0d: %0d flops traced, %s, %0d of %0d bits wrong", LEVEL, c, length[c],
                 first_out[c] < 0 ? "no known bit out" : $sformatf("first bit out after %0d shifts", first_out[c]),
                 wrong[c], compared[c]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS %s: %0d chains shift their own length", LEVEL, CHAINS);
    else
      $error("SCAN FAIL %s: %0d of %0d chains", LEVEL, failures, CHAINS);
    $finish;
  end

endmodule
