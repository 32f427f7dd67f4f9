// ============================================================
// dxe_ch_data_bist_collar.v    Shadow SRAM BIST port and check
// ============================================================

module dxe_ch_data_bist_collar (
  input  wire         clk,
  input  wire         rst_n,

  // BIST bus from the top
  input  wire         mbist_hold,
  input  wire         mbist_en,
  input  wire         mbist_men,
  input  wire         mbist_wen,
  input  wire         mbist_ren,
  input  wire [8:0]   mbist_addr,
  input  wire         mbist_data,
  input  wire         mbist_clear,
  output reg  [3:0]   mbist_fail,

  // registered quiesce request
  output reg          hold,

  // macro BIST ports
  output reg          bist_en,
  output reg          bist_men,
  output reg          bist_wen,
  output reg          bist_ren,
  output reg  [8:0]   bist_addr,
  output wire [255:0] bist_din,
  output wire         bist_read,

  // shadow read data register
  input  wire [255:0] read_data
);

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  reg clear;
  reg background;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold     <= 1'b0;
      bist_en  <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      clear    <= 1'b0;
    end else begin
      hold     <= mbist_hold;
      bist_en  <= mbist_en;
      bist_men <= mbist_men;
      bist_wen <= mbist_wen;
      bist_ren <= mbist_ren;
      clear    <= mbist_clear;
    end
  end

  always @(posedge clk) begin
    bist_addr  <= mbist_addr;
    background <= mbist_data;
  end

  // The write background reaches 256 data pins spread along the SRAM
  // column, so each SRAM gets its own copy of the register, placed
  // beside it. Synthesis keeps the copies apart only as separate
  // modules (SYNTH_KEEP_MODULES), since it merges equal registers.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_background
      wire copy;

      dxe_ch_data_bist_background u_background (
        .clk  (clk),
        .d    (mbist_data),
        .q    (copy)
      );

      assign bist_din[64*c+63:64*c] = {64{copy}};
    end
  endgenerate

  assign bist_read = bist_en & bist_men & bist_ren;

  // ------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------

  // The macro output settles late in the cycle, so the check
  // waits for the shadow read data register one edge later.
  reg read_sampled;
  reg read_captured;
  reg expect_sampled;
  reg expect_captured;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled  <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_sampled  <= bist_read;
      read_captured <= read_sampled;
    end
  end

  always @(posedge clk) begin
    expect_sampled  <= background;
    expect_captured <= expect_sampled;
  end

  wire [3:0] mismatch;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      wire [63:0] word = read_data[64*m+63:64*m];

      assign mismatch[m] = read_captured & (expect_captured ? !(&word) : (|word));
    end
  endgenerate

  // sticky fail per macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 4'd0;
    end else begin
      mbist_fail <= (mbist_fail & {4{!clear}}) | mismatch;
    end
  end

endmodule

// ============================================================
// BIST write background copy for one SRAM
// ============================================================

module dxe_ch_data_bist_background (
  input  wire clk,
  input  wire d,
  output reg  q
);

  always @(posedge clk) begin
    q <= d;
  end

endmodule
