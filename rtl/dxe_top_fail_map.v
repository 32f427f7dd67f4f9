// ============================================================
// dxe_top_fail_map.v    Per-DQ fail map of the four channels
// ============================================================

module dxe_top_fail_map (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_mode,
  input  wire [3:0]   fail_valid,
  input  wire [3:0]   miscompare,
  input  wire [63:0]  fail_dq,
  input  wire         clear,
  input  wire [5:0]   read_line,
  output wire [16:0]  read_value
);

  reg  [63:0]   hit;
  wire [63:0]   sticky;
  wire [1023:0] count;
  wire [1087:0] entries;

  // ----------------------------------------------------------
  // Edge N+4: lines failed by a miscompare record
  // ----------------------------------------------------------

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 64'd0;
    end else begin
      hit[15:0]  <= fail_dq[15:0]  & {16{fail_valid[0] & miscompare[0]}};
      hit[31:16] <= fail_dq[31:16] & {16{fail_valid[1] & miscompare[1]}};
      hit[47:32] <= fail_dq[47:32] & {16{fail_valid[2] & miscompare[2]}};
      hit[63:48] <= fail_dq[63:48] & {16{fail_valid[3] & miscompare[3]}};
    end
  end

  // ----------------------------------------------------------
  // Lines, 16*K + DQ
  // ----------------------------------------------------------

  genvar line;
  generate
    for (line = 0; line < 64; line = line + 1) begin : g_line
      dxe_top_fmap_line u_line (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .hit       (hit[line]),
        .clear     (clear),
        .sticky    (sticky[line]),
        .count     (count[16*line +: 16])
      );

      assign entries[17*line +: 17] = {sticky[line], count[16*line +: 16]};
    end
  endgenerate

  // read port for the TAP snapshot
  assign read_value = entries[17*read_line +: 17];

endmodule
