// ============================================================
// dxe_top_fmap_line.v    Fail-map entry of one DQ line
// ============================================================

module dxe_top_fmap_line (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        hit,
  input  wire        clear,
  output reg         sticky,
  output reg  [15:0] count
);

  wire line_clk;

  // a clear in the same cycle as a hit wins, and the hit is not counted
  wire update = clear | (hit & ~&count);

  dxe_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (update),
    .test_enable (scan_mode),
    .gclk        (line_clk)
  );

  always @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 1'b0;
      count  <= 16'd0;
    end else if (clear) begin
      sticky <= 1'b0;
      count  <= 16'd0;
    end else begin
      sticky <= 1'b1;
      count  <= count + 16'd1;
    end
  end

endmodule
