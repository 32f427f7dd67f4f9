// ============================================================
// dxe_clock_inv.v    Clock inverter for falling-edge capture
// ============================================================

module dxe_clock_inv (
  input  wire clk,
  output wire clk_n
);

  sg13g2_inv_4 u_cell (
    .A (clk),
    .Y (clk_n)
  );

endmodule
