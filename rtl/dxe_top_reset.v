// ============================================================
// dxe_top_reset.v    Reset synchronizers and core reset tree
// ============================================================

module dxe_top_reset (
  input  wire       core_clk,
  input  wire       host_clk,
  input  wire       tck,
  input  wire       core_rst_n,
  input  wire       host_rst_n,
  input  wire       trst_n,
  input  wire       scan_mode,
  output wire       top_rst_n,
  output wire [3:0] channel_rst_n,
  output wire       host_rst_sync_n,
  output wire       tap_rst_n,
  output wire       link_rst_n
);

  wire core_rst_sync_n;

  // ----------------------------------------------------------
  // Core reset tree
  // ----------------------------------------------------------

  dxe_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // One register per destination and stage, so that the four partitions
  // and the top's own logic release on the same edge. Keep stops synthesis
  // from merging the copies.
  reg stage1_top;
  reg stage1_ch0;
  reg stage1_ch1;
  reg stage1_ch2;
  reg stage1_ch3;
  reg stage2_top;
  reg stage2_ch0;
  reg stage2_ch1;
  reg stage2_ch2;
  reg stage2_ch3;

  (* keep *)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_top <= 1'b0;
      stage2_top <= 1'b0;
    end else begin
      stage1_top <= core_rst_sync_n;
      stage2_top <= stage1_top;
    end
  end

  (* keep *)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_ch0 <= 1'b0;
      stage2_ch0 <= 1'b0;
    end else begin
      stage1_ch0 <= core_rst_sync_n;
      stage2_ch0 <= stage1_ch0;
    end
  end

  (* keep *)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_ch1 <= 1'b0;
      stage2_ch1 <= 1'b0;
    end else begin
      stage1_ch1 <= core_rst_sync_n;
      stage2_ch1 <= stage1_ch1;
    end
  end

  (* keep *)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_ch2 <= 1'b0;
      stage2_ch2 <= 1'b0;
    end else begin
      stage1_ch2 <= core_rst_sync_n;
      stage2_ch2 <= stage1_ch2;
    end
  end

  (* keep *)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_ch3 <= 1'b0;
      stage2_ch3 <= 1'b0;
    end else begin
      stage1_ch3 <= core_rst_sync_n;
      stage2_ch3 <= stage1_ch3;
    end
  end

  // scan shift takes the pin, so resets never toggle during shift
  assign top_rst_n        = scan_mode ? core_rst_n : stage2_top;
  assign channel_rst_n[0] = scan_mode ? core_rst_n : stage2_ch0;
  assign channel_rst_n[1] = scan_mode ? core_rst_n : stage2_ch1;
  assign channel_rst_n[2] = scan_mode ? core_rst_n : stage2_ch2;
  assign channel_rst_n[3] = scan_mode ? core_rst_n : stage2_ch3;

  // ----------------------------------------------------------
  // Host and test clock resets
  // ----------------------------------------------------------

  dxe_reset_sync u_host_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_rst_sync_n)
  );

  dxe_reset_sync u_tap_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tap_rst_n)
  );

  // The TAP side of the core handshakes follows the core reset, not trst_n,
  // so that a TAP reset never makes a request toggle that the core would
  // take as a command.
  dxe_reset_sync u_link_sync (
    .clk       (tck),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_n)
  );

endmodule
