// ============================================================================
// sram_defect.sv : SRAM macro model with one stuck read bit
// ============================================================================

`timescale 1ns/1ps

// Stands in for the kit's model of the macro in the defect run only. The
// instance named by +sram_fault_aperture and +sram_fault_sram reads bit
// FAULT_BIT of word FAULT_ADDR as 1 on port B; every other instance is clean.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  localparam [8:0] FAULT_ADDR = 9'h0A5;
  localparam       FAULT_BIT  = 6;

  wire [15:0] clean_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (9)
  ) i_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (clean_dout),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // ==========================================================================
  // Faulty instance
  // ==========================================================================

  reg faulty = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : pick
    int    aperture;
    int    sram;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault_aperture=%d", aperture) &&
        $value$plusargs("sram_fault_sram=%d", sram) &&
        contains(path, $sformatf("u_ap%0d.", aperture)) &&
        contains(path, $sformatf("g_sram[%0d]", sram))) begin
      faulty = 1'b1;
      $display("SRAM defect: bit %0d of word %03h stuck at 1 in %s", FAULT_BIT, FAULT_ADDR, path);
    end
  end

  // ==========================================================================
  // Port B read
  // ==========================================================================

  wire       b_clock  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire       b_enable = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire       b_read   = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire       b_write  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire [8:0] b_addr   = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  reg  [8:0] read_addr;

  always @(posedge b_clock)
    if (b_enable && b_read && !b_write)
      read_addr <= b_addr;

  assign B_DOUT = (faulty && read_addr == FAULT_ADDR) ? (clean_dout | (16'h1 << FAULT_BIT)) : clean_dout;

endmodule
