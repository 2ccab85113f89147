// ============================================================================
// dc_mbist_netlist_tb.sv : memory BIST through the top's pins
// ============================================================================

`timescale 1ns/1ps

module dc_mbist_netlist_tb;

  localparam real CLK_PERIOD_NS  = 7.692;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  APERTURES      = 4;

  // Six elements over 512 words, four of them with two accesses a word, for
  // each of the two backgrounds
  localparam int  MARCH_CYCLES   = 2 * (512 * 2 + 512 * 2 * 4);
  localparam int  TIMEOUT_CYCLES = MARCH_CYCLES + 2000;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic mbist_start = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       mbist_done;
  logic       mbist_fail;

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
    .frm_valid      (),
    .frm_ready      (1'b1),
    .frm_data       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .mbist_mode     (1'b1),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  int errors = 0;

  task automatic check(input logic good, input string what);
    if (!good) begin
      errors++;
      $display("MBIST FAIL: %s", what);
    end
  endtask

  // ==========================================================================
  // Ring reads
  // ==========================================================================

  task automatic ring_read(input int node, input logic [7:0] addr, output logic [15:0] value);
    logic [7:0] frame [5];
    logic [7:0] reply [5];
    int         count;
    int         waited;

    frame[0] = {1'b0, 3'(node), 4'b0000};
    frame[1] = addr;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    frame[4] = frame[0] ^ frame[1] ^ frame[2] ^ frame[3];

    for (int i = 0; i < 5; i++) begin
      @(posedge ring_clk);
      ring_in_valid <= #(RING_PERIOD_NS / 4.0) 1'b1;
      ring_in_data  <= #(RING_PERIOD_NS / 4.0) frame[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= #(RING_PERIOD_NS / 4.0) 1'b0;
    ring_in_data  <= #(RING_PERIOD_NS / 4.0) 8'h00;

    count  = 0;
    waited = 0;
    while (count < 5 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1) begin
        reply[count] = ring_out_data;
        count++;
      end else if (count > 0) begin
        break;
      end
    end

    value = 16'hxxxx;
    if (count != 5) begin
      check(1'b0, $sformatf("read of node %0d address %02h returned %0d bytes", node, addr, count));
    end else if (reply[4] !== (reply[0] ^ reply[1] ^ reply[2] ^ reply[3]) ||
                 reply[0][3] !== 1'b1 || reply[0][2] !== 1'b0 || reply[1] !== addr) begin
      check(1'b0, $sformatf("read of node %0d address %02h came back as %02h %02h %02h %02h %02h",
                            node, addr, reply[0], reply[1], reply[2], reply[3], reply[4]));
    end else begin
      value = {reply[2], reply[3]};
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int          cycles;
  logic [15:0] status;
  logic        expect_fail;
  int          fault_aperture;

  initial begin
    expect_fail = $value$plusargs("sram_fault_aperture=%d", fault_aperture);

    // Both resets at once, long enough for either domain
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("after reset mbist_done %b and mbist_fail %b", mbist_done, mbist_fail));

    // Start pin held for a few cycles, as from a tester
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (4) @(negedge clk);
    mbist_start = 1'b0;

    cycles = 4;
    while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
      if ($isunknown({mbist_done, mbist_fail})) begin
        check(1'b0, $sformatf("mbist_done %b mbist_fail %b at cycle %0d", mbist_done, mbist_fail, cycles));
        break;
      end
    end
    check(mbist_done === 1'b1, $sformatf("mbist_done not seen after %0d cycles", cycles));
    check(cycles >= MARCH_CYCLES, $sformatf("mbist_done after %0d cycles, under the march's %0d",
                                            cycles, MARCH_CYCLES));
    $display("FIGURE mbist_cycles %0d", cycles);

    repeat (16) @(negedge clk);
    check(mbist_done === 1'b1, "mbist_done did not hold");
    check(mbist_fail === 1'b0, $sformatf("mbist_fail is %b", mbist_fail));

    // ========================================================================
    // Status over the ring
    // ========================================================================

    ring_read(0, 8'h08, status);
    $display("top STATUS %04h", status);
    check(status[3] === 1'b1 && status[4] === mbist_fail,
          $sformatf("top STATUS %04h against mbist_done %b mbist_fail %b", status, mbist_done, mbist_fail));
    for (int ap = 0; ap < APERTURES; ap++) begin
      ring_read(ap + 1, 8'h08, status);
      $display("aperture %0d STATUS %04h", ap, status);
      check(status[4] === 1'b0, $sformatf("aperture %0d STATUS %04h shows an MBIST failure", ap, status));
    end

    if (errors == 0)
      $display("MBIST PASS: twelve SRAMs, done after %0d cycles, no failure", cycles);
    else
      $error("MBIST FAIL: %0d errors%s", errors,
             expect_fail ? $sformatf(", with the defect in aperture %0d", fault_aperture) : "");
    $finish;
  end

endmodule
