// ============================================================
// sram_shadow_stuck_bit.v    Shadow SRAM model with one stuck bit
// ============================================================

// Takes the place of the kit's model of the 512x64 macro and keeps its
// behavioural core. Read data bit 37 is stuck at 1 in the one instance
// whose path holds both u_ch1 and g_quarter[2], in the RTL and in a
// netlist alike.

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam [63:0] STUCK_BIT = 64'h1 << 37;

  wire [63:0] core_dout;
  reg         stuck;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  function contains(input string text, input string part);
    integer start;
    begin
      contains = 1'b0;
      for (start = 0; start + part.len() <= text.len(); start = start + 1)
        if (text.substr(start, start + part.len() - 1) == part) contains = 1'b1;
    end
  endfunction

  initial begin
    stuck = contains($sformatf("%m"), "u_ch1") && contains($sformatf("%m"), "g_quarter[2]");
    if (stuck) $display("stuck bit 37 in %m");
  end

  assign A_DOUT = stuck ? (core_dout | STUCK_BIT) : core_dout;

endmodule
