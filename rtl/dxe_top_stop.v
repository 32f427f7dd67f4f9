// ============================================================
// dxe_top_stop.v    Stop-on-fail merge and output register
// ============================================================

module dxe_top_stop (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire [3:0] sof_fail,
  output reg        sof_stop
);

  reg [3:0] sof_sample;

  // edge N+4, spine centre
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_sample <= 4'd0;
    end else begin
      sof_sample <= sof_fail;
    end
  end

  // edge N+5, west edge
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_stop <= 1'b0;
    end else begin
      sof_stop <= |sof_sample;
    end
  end

endmodule
