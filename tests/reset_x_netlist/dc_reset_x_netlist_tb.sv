// ============================================================================
// dc_reset_x_netlist_tb.sv : four-state reset check of a netlist in traffic
// ============================================================================

`timescale 1ns/1ps

module dc_reset_x_netlist_tb;

  localparam real CLK_PERIOD_NS  = 7.692;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  APERTURES      = 4;

  // Long enough for every aperture to fill at the default COARSE and for the
  // loops to run on the first words read back
  localparam int  WATCH_CYCLES   = 1500;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic watching   = 1'b0;
  int   unknowns     = 0;
  int   unknown_data = 0;
  int   beats        = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic        adc_valid [APERTURES];
  logic [39:0] adc_data  [APERTURES];
  logic        frm_valid;
  logic [15:0] frm_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        mbist_done;
  logic        mbist_fail;

  maar_dc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_valid     (adc_valid[0]),
    .adc0_data      (adc_data[0]),
    .adc0_ovr       (4'd0),
    .adc1_valid     (adc_valid[1]),
    .adc1_data      (adc_data[1]),
    .adc1_ovr       (4'd0),
    .adc2_valid     (adc_valid[2]),
    .adc2_data      (adc_data[2]),
    .adc2_ovr       (4'd0),
    .adc3_valid     (adc_valid[3]),
    .adc3_data      (adc_data[3]),
    .adc3_ovr       (4'd0),
    .frm_valid      (frm_valid),
    .frm_ready      (1'b1),
    .frm_data       (frm_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // ==========================================================================
  // ADC streams
  // ==========================================================================

  // PAM4 levels near three quarters of full scale with a little noise, one
  // word in eight left invalid so that erased words pass as well
  function automatic logic [9:0] sample();
    int level;
    level = ($urandom_range(3) * 2 - 3) * 120 + $urandom_range(16) - 8;
    return 10'(level);
  endfunction

  initial begin
    for (int a = 0; a < APERTURES; a++) begin
      adc_valid[a] = 1'b0;
      adc_data[a]  = '0;
    end
    forever begin
      @(negedge clk);
      for (int a = 0; a < APERTURES; a++) begin
        adc_valid[a] = $urandom_range(7) != 0;
        adc_data[a]  = {sample(), sample(), sample(), sample()};
      end
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // +skip_reset leaves both resets high, which this check must catch
  initial begin
    void'($urandom(1));
    if (!$test$plusargs("skip_reset")) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.2);
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      repeat (8) @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.2);
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      repeat (9) @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    if (unknowns == 0 && unknown_data == 0)
      $display("RESET X PASS: control outputs known for %0d cycles after reset in traffic, %0d beats",
               WATCH_CYCLES, beats);
    else
      $error("RESET X FAIL: %0d cycles with an unknown control output, %0d beats with unknown data",
             unknowns, unknown_data);
    $finish;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  always @(negedge clk) begin
    if (watching && $isunknown({frm_valid, ring_out_valid, mbist_done, mbist_fail})) begin
      unknowns++;
      if (unknowns <= 4)
        $display("%0.1f ns: frm_valid %b ring_out_valid %b mbist_done %b mbist_fail %b",
                 $realtime, frm_valid, ring_out_valid, mbist_done, mbist_fail);
    end
    if (watching && frm_valid === 1'b1)
      beats++;
    if (watching && frm_valid === 1'b1 && $isunknown(frm_data)) begin
      unknown_data++;
      if (unknown_data <= 4)
        $display("%0.1f ns: frm_data %h on a valid beat", $realtime, frm_data);
    end
  end

endmodule
