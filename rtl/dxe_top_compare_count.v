// ============================================================
// dxe_top_compare_count.v    Compared-burst counters per channel
// ============================================================

module dxe_top_compare_count (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire [3:0]   fail_compared,
  output reg  [127:0] compared
);

  reg [3:0] compared_sample;

  // edge N+4
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_sample <= 4'd0;
    end else begin
      compared_sample <= fail_compared;
    end
  end

  // wrapping counters
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      wire [31:0] increment = {31'd0, compared_sample[channel]};

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          compared[32*channel +: 32] <= 32'd0;
        end else begin
          compared[32*channel +: 32] <= compared[32*channel +: 32] + increment;
        end
      end
    end
  endgenerate

endmodule
