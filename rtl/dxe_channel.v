// ============================================================
// dxe_channel.v    Channel expectation and compare partition
// ============================================================

module dxe_channel #(
  parameter AQ_DEPTH = 5
) (
  // clock and reset
  input  wire         core_clk,
  input  wire         core_rst_n,

  // pattern stream
  input  wire         pat_valid,
  input  wire [3:0]   pat_cmd,
  input  wire [2:0]   pat_stamp,
  input  wire [2:0]   pat_bank,
  input  wire [16:0]  pat_row,
  input  wire [9:0]   pat_col,
  input  wire         pat_bl32,
  input  wire [255:0] pat_wdata,
  input  wire [31:0]  pat_wmask,

  // captured frames
  input  wire [255:0] frm_data,
  input  wire [31:0]  frm_dbi,
  input  wire         frm_valid,

  // configuration writes
  input  wire         cfg_we,
  input  wire [4:0]   cfg_addr,
  input  wire [15:0]  cfg_data,

  // fail record
  output wire         fail_valid,
  output wire [93:0]  fail_record,
  output wire [15:0]  fail_dq,
  output wire         fail_compared,
  output wire         sof_fail,

  // memory BIST
  input  wire         mbist_hold,
  input  wire         mbist_en,
  input  wire         mbist_men,
  input  wire         mbist_wen,
  input  wire         mbist_ren,
  input  wire [8:0]   mbist_addr,
  input  wire         mbist_data,
  input  wire         mbist_clear,
  output wire [3:0]   mbist_fail,

  // scan
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

endmodule
