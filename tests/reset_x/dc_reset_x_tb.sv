// ============================================================================
// dc_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module dc_reset_x_tb;

  localparam real CLK_PERIOD_NS  = 7.692;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  WATCH_CYCLES   = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic watching   = 1'b0;
  int   unknowns   = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic        frm_valid;
  logic [15:0] frm_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        mbist_done;
  logic        mbist_fail;
  logic [15:0] scan_out;

  maar_dc dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // +skip_reset leaves both resets high, which this check must catch
  initial begin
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
    if (unknowns == 0)
      $display("RESET X PASS: control outputs known for %0d cycles after reset", WATCH_CYCLES);
    else
      $error("RESET X FAIL: %0d cycles with an unknown control output", unknowns);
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
  end

endmodule
