// ============================================================
// dxe_ch_cmd_refresh.v    Per-bank refresh overdue tracking
// ============================================================

module dxe_ch_cmd_refresh (
  input  wire        clk,
  input  wire        rst_n,

  // refresh in the sampled command, REFPB or REFAB
  input  wire [7:0]  refreshed,
  input  wire [15:0] ref_limit,

  // report of the lowest overdue bank
  input  wire        report,
  output wire        overdue,
  output reg  [2:0]  overdue_bank
);

  reg  [7:0]  expired;
  reg  [7:0]  pending;
  reg  [7:0]  taken;
  wire [7:0]  fire;

  // ------------------------------------------------------------
  // Cycles since the last refresh
  // ------------------------------------------------------------

  // A bank counts until it expires and then waits for its next
  // refresh, so it is reported once.
  genvar bank_index;

  generate
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank
      reg  [15:0] idle_cycles;
      wire [15:0] counted = idle_cycles + 16'd1;

      assign fire[bank_index] = !refreshed[bank_index] & !expired[bank_index] & (counted >= ref_limit);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          idle_cycles <= 16'd0;
        end else if (refreshed[bank_index]) begin
          idle_cycles <= 16'd0;
        end else if (!expired[bank_index]) begin
          idle_cycles <= counted;
        end
      end
    end
  endgenerate

  // ------------------------------------------------------------
  // Expired and pending banks
  // ------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired <= 8'd0;
      pending <= 8'd0;
    end else begin
      expired <= (expired | fire) & ~refreshed;
      pending <= (pending & ~taken) | fire;
    end
  end

  // ------------------------------------------------------------
  // Lowest pending bank
  // ------------------------------------------------------------

  reg     pending_below;
  integer pick_index;

  always @(*) begin
    overdue_bank  = 3'd0;
    pending_below = 1'b0;
    for (pick_index = 0; pick_index < 8; pick_index = pick_index + 1) begin
      taken[pick_index] = pending[pick_index] & !pending_below & report;
      if (pending[pick_index] && !pending_below) begin
        overdue_bank = pick_index[2:0];
      end
      pending_below = pending_below | pending[pick_index];
    end
  end

  assign overdue = |pending;

endmodule
