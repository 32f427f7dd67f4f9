// ============================================================
// dxe_ch_data_compare.v    Expected burst compare and fail reduce
// ============================================================

module dxe_ch_data_compare (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_mode,

  // aligned burst
  input  wire         compare_valid,
  input  wire [255:0] lane_data,
  input  wire [31:0]  lane_dbi,
  input  wire [15:0]  lane_beat_valid,

  // expected burst
  input  wire [255:0] expect_data,
  input  wire [1:0]   expect_wrap,
  input  wire         expect_dbi_en,
  input  wire [15:0]  expect_dq_mask,
  input  wire [2:0]   expect_bank,
  input  wire [16:0]  expect_row,
  input  wire [5:0]   expect_burst,
  input  wire         expect_half,
  input  wire         expect_bl32,

  // result, valid in the cycle after the compare edge
  output reg          compared,
  output wire         miscompare,
  output wire [15:0]  fail_beats,
  output wire [15:0]  fail_lines,
  output wire [1:0]   fail_dbi,
  output wire         fail_nodata,
  output reg  [2:0]   fail_bank,
  output reg  [16:0]  fail_row,
  output reg  [5:0]   fail_burst,
  output reg          fail_half,
  output reg          fail_bl32
);

  // ------------------------------------------------------------
  // Expected burst in returned order
  // ------------------------------------------------------------

  // returned beat i is stored beat (4*wrap + i) mod 16
  wire [511:0] expect_twice = {expect_data, expect_data};
  wire [255:0] expect_order = expect_twice[64*expect_wrap+:256];

  function more_than_four;
    input [7:0] bits;
    integer     n;
    reg [3:0]   count;
    begin
      count = 4'd0;
      for (n = 0; n < 8; n = n + 1) begin
        count = count + {3'd0, bits[n]};
      end
      more_than_four = count > 4'd4;
    end
  endfunction

  // ------------------------------------------------------------
  // DBI and XOR compare, edge N+2
  // ------------------------------------------------------------

  // DBI bits of a beat from a frame without data are not checked
  wire [255:0] line_diff;
  wire [31:0]  dbi_diff;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_byte
      wire captured    = lane_beat_valid[k/2];
      wire expect_flag = more_than_four(expect_order[8*k+7:8*k]);
      wire invert      = expect_dbi_en & lane_dbi[k];

      assign line_diff[8*k+7:8*k] = lane_data[8*k+7:8*k] ^ {8{invert}} ^ expect_order[8*k+7:8*k];
      assign dbi_diff[k]          = expect_dbi_en & captured & (lane_dbi[k] ^ expect_flag);
    end
  endgenerate

  reg  [255:0] diff_lines;
  reg  [31:0]  diff_dbi;
  reg  [15:0]  beat_valid;
  reg  [15:0]  dq_mask;
  wire         compare_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= compare_valid;
    end
  end

  dxe_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_mode),
    .gclk        (compare_clk)
  );

  always @(posedge compare_clk) begin
    diff_lines  <= line_diff;
    diff_dbi    <= dbi_diff;
    beat_valid  <= lane_beat_valid;
    dq_mask     <= expect_dq_mask;
    fail_bank   <= expect_bank;
    fail_row    <= expect_row;
    fail_burst  <= expect_burst;
    fail_half   <= expect_half;
    fail_bl32   <= expect_bl32;
  end

  // ------------------------------------------------------------
  // Mask and reduce
  // ------------------------------------------------------------

  // A beat from a frame without data fails on every unmasked line,
  // whatever its captured lines hold.
  wire [1:0] dbi_checked = {!(&dq_mask[15:8]), !(&dq_mask[7:0])};
  wire       any_line    = !(&dq_mask);

  assign fail_nodata = !(&beat_valid);

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_beat
      wire [15:0] beat_lines = diff_lines[16*i+15:16*i] & ~dq_mask;
      wire [1:0]  beat_dbi   = diff_dbi[2*i+1:2*i] & dbi_checked;

      assign fail_beats[i] = (|beat_lines) | (|beat_dbi) | (!beat_valid[i] & any_line);
    end
  endgenerate

  reg [15:0] line_any;
  reg [1:0]  dbi_any;
  integer    beat;

  always @(*) begin
    line_any = 16'd0;
    dbi_any  = 2'd0;
    for (beat = 0; beat < 16; beat = beat + 1) begin
      line_any = line_any | diff_lines[16*beat+:16];
      dbi_any  = dbi_any | diff_dbi[2*beat+:2];
    end
  end

  assign fail_lines = (line_any | {16{fail_nodata}}) & ~dq_mask;
  assign fail_dbi   = dbi_any & dbi_checked;
  assign miscompare = compared & (|fail_beats);

endmodule
