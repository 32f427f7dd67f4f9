// ============================================================
// dxe_ch_cmd_age.v    Earliest time moved on by one core cycle
// ============================================================

module dxe_ch_cmd_age (
  input  wire [10:0] limit,
  output wire [9:0]  limit_next
);

  // Less 8 clocks, held at 0 once passed and at 1023 above.
  wire [10:0] lowered = limit - 11'd8;
  wire        passed  = limit[10:3] == 8'd0;

  assign limit_next = passed      ? 10'd0   :
                      lowered[10] ? 10'h3ff :
                                    lowered[9:0];

endmodule
