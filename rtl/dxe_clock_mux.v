// ============================================================
// dxe_clock_mux.v    Static clock select cell
// ============================================================

module dxe_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire sel,
  output wire clk_out
);

  // the select changes only while both clocks' loads are idle
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
