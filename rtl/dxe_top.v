// ============================================================
// dxe_top.v    Four-channel expectation and compare engine
// ============================================================

module dxe_top (
  // clocks and resets
  input  wire         core_clk,
  input  wire         host_clk,
  input  wire         core_rst_n,
  input  wire         host_rst_n,

  // channel 0
  input  wire         ch0_pat_valid,
  input  wire [3:0]   ch0_pat_cmd,
  input  wire [2:0]   ch0_pat_stamp,
  input  wire [2:0]   ch0_pat_bank,
  input  wire [16:0]  ch0_pat_row,
  input  wire [9:0]   ch0_pat_col,
  input  wire         ch0_pat_bl32,
  input  wire [255:0] ch0_pat_wdata,
  input  wire [31:0]  ch0_pat_wmask,
  input  wire [255:0] ch0_frm_data,
  input  wire [31:0]  ch0_frm_dbi,
  input  wire         ch0_frm_valid,

  // channel 1
  input  wire         ch1_pat_valid,
  input  wire [3:0]   ch1_pat_cmd,
  input  wire [2:0]   ch1_pat_stamp,
  input  wire [2:0]   ch1_pat_bank,
  input  wire [16:0]  ch1_pat_row,
  input  wire [9:0]   ch1_pat_col,
  input  wire         ch1_pat_bl32,
  input  wire [255:0] ch1_pat_wdata,
  input  wire [31:0]  ch1_pat_wmask,
  input  wire [255:0] ch1_frm_data,
  input  wire [31:0]  ch1_frm_dbi,
  input  wire         ch1_frm_valid,

  // channel 2
  input  wire         ch2_pat_valid,
  input  wire [3:0]   ch2_pat_cmd,
  input  wire [2:0]   ch2_pat_stamp,
  input  wire [2:0]   ch2_pat_bank,
  input  wire [16:0]  ch2_pat_row,
  input  wire [9:0]   ch2_pat_col,
  input  wire         ch2_pat_bl32,
  input  wire [255:0] ch2_pat_wdata,
  input  wire [31:0]  ch2_pat_wmask,
  input  wire [255:0] ch2_frm_data,
  input  wire [31:0]  ch2_frm_dbi,
  input  wire         ch2_frm_valid,

  // channel 3
  input  wire         ch3_pat_valid,
  input  wire [3:0]   ch3_pat_cmd,
  input  wire [2:0]   ch3_pat_stamp,
  input  wire [2:0]   ch3_pat_bank,
  input  wire [16:0]  ch3_pat_row,
  input  wire [9:0]   ch3_pat_col,
  input  wire         ch3_pat_bl32,
  input  wire [255:0] ch3_pat_wdata,
  input  wire [31:0]  ch3_pat_wmask,
  input  wire [255:0] ch3_frm_data,
  input  wire [31:0]  ch3_frm_dbi,
  input  wire         ch3_frm_valid,

  // fail log drain
  output wire         drain_valid,
  output wire [127:0] drain_data,
  input  wire         drain_ready,

  // stop on fail
  output wire         sof_stop,

  // test access port
  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,

  // scan
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

endmodule
