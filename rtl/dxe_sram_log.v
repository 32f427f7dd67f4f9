// ============================================================
// dxe_sram_log.v    Fail log SRAM wrapper, 512x32 two port
// ============================================================

module dxe_sram_log (
  input  wire        core_clk,
  input  wire        host_clk,
  input  wire        bist_mode,

  // port A, write side on core_clk
  input  wire        a_men,
  input  wire        a_wen,
  input  wire [8:0]  a_addr,
  input  wire [31:0] a_din,

  // port B, read side on host_clk (core_clk in mbist)
  input  wire        b_men,
  input  wire        b_ren,
  input  wire [8:0]  b_addr,
  output reg  [31:0] b_dout,

  // BIST ports, both on core_clk
  input  wire        bist_en,
  input  wire        a_bist_men,
  input  wire        a_bist_wen,
  input  wire        a_bist_ren,
  input  wire [8:0]  a_bist_addr,
  input  wire [31:0] a_bist_din,
  output wire [31:0] a_dout,
  input  wire        b_bist_men,
  input  wire        b_bist_ren,
  input  wire [8:0]  b_bist_addr
);

  wire        b_clk;
  wire [31:0] b_dout_raw;

  // port B clock
  // The macro's Liberty times B_DOUT only from B_CLK, so B_CLK and
  // B_BIST_CLK share one mux: host_clk in func, core_clk in mbist.
  dxe_clock_mux u_b_clk_mux (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .sel     (bist_mode),
    .clk_out (b_clk)
  );

  // A_DLY and B_DLY must be tied high, as the macro datasheet requires
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (core_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (core_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout_raw),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data register beside the macro
  always @(posedge b_clk) begin
    b_dout <= b_dout_raw;
  end

endmodule
