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

  // ----------------------------------------------------------
  // Internal nets
  // ----------------------------------------------------------

  wire         top_rst_n;
  wire [3:0]   channel_rst_n;
  wire         host_rst_sync_n;
  wire         tap_rst_n;
  wire         link_rst_n;

  wire [3:0]   cfg_we;
  wire [19:0]  cfg_addr;
  wire [63:0]  cfg_data;

  wire [3:0]   fail_valid;
  wire [375:0] fail_record;
  wire [63:0]  fail_dq;
  wire [3:0]   fail_compared;
  wire [3:0]   sof_fail;
  wire [15:0]  mbist_fail;

  wire         grant_valid;
  wire [127:0] grant_word;
  wire         log_writable;
  wire         merge_idle;
  wire [63:0]  drop_count;
  wire [127:0] compared;

  wire         log_write;
  wire [8:0]   log_addr;
  wire [127:0] log_data;
  wire [9:0]   write_gray;
  wire [9:0]   read_gray;
  wire [9:0]   occupancy;
  wire         core_clear_req;
  wire         core_clear_ack;
  wire         host_clear_done;
  wire         host_clear_ack;
  wire         drain_stopped;
  wire         write_idle;

  wire         read_enable;
  wire [8:0]   read_addr;
  wire [127:0] read_data;

  wire         bist_start;
  wire         bist_mode;
  wire         log_clock_select;
  wire         drain_stop;
  wire         log_clear;
  wire         mbist_hold;
  wire         mbist_en;
  wire         mbist_men;
  wire         mbist_wen;
  wire         mbist_ren;
  wire [8:0]   mbist_addr;
  wire         mbist_data;
  wire         mbist_clear;
  wire [22:0]  bist_status;

  // Port A of the log macros is written only, and BIST reads through
  // port B, so the port A read data has no load.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] log_port_a_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  wire         fmap_clear;
  wire [5:0]   fmap_line;
  wire [16:0]  fmap_value;

  wire         snap_req;
  wire [3:0]   snap_ir;
  wire [5:0]   snap_line;
  wire         snap_ack;
  wire [127:0] snapshot;
  wire         bist_run_req;
  wire         clear_req;

  // ----------------------------------------------------------
  // Resets
  // ----------------------------------------------------------

  dxe_top_reset u_reset (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .tck             (tck),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .trst_n          (trst_n),
    .scan_mode       (scan_mode),
    .top_rst_n       (top_rst_n),
    .channel_rst_n   (channel_rst_n),
    .host_rst_sync_n (host_rst_sync_n),
    .tap_rst_n       (tap_rst_n),
    .link_rst_n      (link_rst_n)
  );

  // ----------------------------------------------------------
  // Configuration packets
  // ----------------------------------------------------------

  dxe_top_cfg_decode u_cfg_decode (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .pat_valid  (ch0_pat_valid),
    .pat_cmd    (ch0_pat_cmd),
    .pat_select (ch0_pat_wdata[27:24]),
    .pat_field  (ch0_pat_wdata[20:0]),
    .hold       (mbist_hold),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

  // ----------------------------------------------------------
  // Channel partitions
  // ----------------------------------------------------------

  dxe_channel u_ch0 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[0]),
    .pat_valid     (ch0_pat_valid),
    .pat_cmd       (ch0_pat_cmd),
    .pat_stamp     (ch0_pat_stamp),
    .pat_bank      (ch0_pat_bank),
    .pat_row       (ch0_pat_row),
    .pat_col       (ch0_pat_col),
    .pat_bl32      (ch0_pat_bl32),
    .pat_wdata     (ch0_pat_wdata),
    .pat_wmask     (ch0_pat_wmask),
    .frm_data      (ch0_frm_data),
    .frm_dbi       (ch0_frm_dbi),
    .frm_valid     (ch0_frm_valid),
    .cfg_we        (cfg_we[0]),
    .cfg_addr      (cfg_addr[4:0]),
    .cfg_data      (cfg_data[15:0]),
    .fail_valid    (fail_valid[0]),
    .fail_record   (fail_record[93:0]),
    .fail_dq       (fail_dq[15:0]),
    .fail_compared (fail_compared[0]),
    .sof_fail      (sof_fail[0]),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[3:0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  dxe_channel u_ch1 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[1]),
    .pat_valid     (ch1_pat_valid),
    .pat_cmd       (ch1_pat_cmd),
    .pat_stamp     (ch1_pat_stamp),
    .pat_bank      (ch1_pat_bank),
    .pat_row       (ch1_pat_row),
    .pat_col       (ch1_pat_col),
    .pat_bl32      (ch1_pat_bl32),
    .pat_wdata     (ch1_pat_wdata),
    .pat_wmask     (ch1_pat_wmask),
    .frm_data      (ch1_frm_data),
    .frm_dbi       (ch1_frm_dbi),
    .frm_valid     (ch1_frm_valid),
    .cfg_we        (cfg_we[1]),
    .cfg_addr      (cfg_addr[9:5]),
    .cfg_data      (cfg_data[31:16]),
    .fail_valid    (fail_valid[1]),
    .fail_record   (fail_record[187:94]),
    .fail_dq       (fail_dq[31:16]),
    .fail_compared (fail_compared[1]),
    .sof_fail      (sof_fail[1]),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[7:4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  dxe_channel u_ch2 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[2]),
    .pat_valid     (ch2_pat_valid),
    .pat_cmd       (ch2_pat_cmd),
    .pat_stamp     (ch2_pat_stamp),
    .pat_bank      (ch2_pat_bank),
    .pat_row       (ch2_pat_row),
    .pat_col       (ch2_pat_col),
    .pat_bl32      (ch2_pat_bl32),
    .pat_wdata     (ch2_pat_wdata),
    .pat_wmask     (ch2_pat_wmask),
    .frm_data      (ch2_frm_data),
    .frm_dbi       (ch2_frm_dbi),
    .frm_valid     (ch2_frm_valid),
    .cfg_we        (cfg_we[2]),
    .cfg_addr      (cfg_addr[14:10]),
    .cfg_data      (cfg_data[47:32]),
    .fail_valid    (fail_valid[2]),
    .fail_record   (fail_record[281:188]),
    .fail_dq       (fail_dq[47:32]),
    .fail_compared (fail_compared[2]),
    .sof_fail      (sof_fail[2]),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[11:8]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  dxe_channel u_ch3 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[3]),
    .pat_valid     (ch3_pat_valid),
    .pat_cmd       (ch3_pat_cmd),
    .pat_stamp     (ch3_pat_stamp),
    .pat_bank      (ch3_pat_bank),
    .pat_row       (ch3_pat_row),
    .pat_col       (ch3_pat_col),
    .pat_bl32      (ch3_pat_bl32),
    .pat_wdata     (ch3_pat_wdata),
    .pat_wmask     (ch3_pat_wmask),
    .frm_data      (ch3_frm_data),
    .frm_dbi       (ch3_frm_dbi),
    .frm_valid     (ch3_frm_valid),
    .cfg_we        (cfg_we[3]),
    .cfg_addr      (cfg_addr[19:15]),
    .cfg_data      (cfg_data[63:48]),
    .fail_valid    (fail_valid[3]),
    .fail_record   (fail_record[375:282]),
    .fail_dq       (fail_dq[63:48]),
    .fail_compared (fail_compared[3]),
    .sof_fail      (sof_fail[3]),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[15:12]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The top's own eight chains are stitched by the flow, which connects
  // scan_in[39:32] then.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] top_scan_in = scan_in[39:32];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out[39:32] = 8'd0;

  // ----------------------------------------------------------
  // Stop on fail
  // ----------------------------------------------------------

  dxe_top_stop u_stop (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .sof_fail (sof_fail),
    .sof_stop (sof_stop)
  );

  // ----------------------------------------------------------
  // Merge and counters
  // ----------------------------------------------------------

  dxe_top_merge u_merge (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .scan_mode    (scan_mode),
    .fail_valid   (fail_valid),
    .fail_record  (fail_record),
    .log_writable (log_writable),
    .drop_clear   (fmap_clear),
    .grant_valid  (grant_valid),
    .grant_word   (grant_word),
    .idle         (merge_idle),
    .drop_count   (drop_count)
  );

  dxe_top_compare_count u_compare_count (
    .core_clk      (core_clk),
    .rst_n         (top_rst_n),
    .fail_compared (fail_compared),
    .compared      (compared)
  );

  dxe_top_fail_map u_fail_map (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .scan_mode  (scan_mode),
    .fail_valid (fail_valid),
    .miscompare ({fail_record[282], fail_record[188], fail_record[94], fail_record[0]}),
    .fail_dq    (fail_dq),
    .clear      (fmap_clear),
    .read_line  (fmap_line),
    .read_value (fmap_value)
  );

  // ----------------------------------------------------------
  // Fail log
  // ----------------------------------------------------------

  dxe_top_log_write u_log_write (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .grant_valid     (grant_valid),
    .grant_word      (grant_word),
    .writable        (log_writable),
    .log_write       (log_write),
    .log_addr        (log_addr),
    .log_data        (log_data),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .occupancy       (occupancy),
    .core_clear_req  (core_clear_req),
    .core_clear_ack  (core_clear_ack),
    .host_clear_done (host_clear_done),
    .host_clear_ack  (host_clear_ack),
    .bist_stop       (drain_stop),
    .bist_clear      (log_clear),
    .drain_stopped   (drain_stopped),
    .idle            (write_idle)
  );

  // log port B clock select
  // Scan shift keeps port B and the host_clk chains on host_clk, since
  // bist_mode is itself a scan flip-flop.
  assign log_clock_select = bist_mode & ~scan_mode;

  dxe_sram_log u_log0 (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .bist_mode   (log_clock_select),
    .a_men       (log_write),
    .a_wen       (log_write),
    .a_addr      (log_addr),
    .a_din       (log_data[31:0]),
    .b_men       (read_enable),
    .b_ren       (read_enable),
    .b_addr      (read_addr),
    .b_dout      (read_data[31:0]),
    .bist_en     (mbist_en),
    .a_bist_men  (mbist_wen),
    .a_bist_wen  (mbist_wen),
    .a_bist_ren  (1'b0),
    .a_bist_addr (mbist_addr),
    .a_bist_din  ({32{mbist_data}}),
    .a_dout      (log_port_a_dout[31:0]),
    .b_bist_men  (mbist_ren),
    .b_bist_ren  (mbist_ren),
    .b_bist_addr (mbist_addr)
  );

  dxe_sram_log u_log1 (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .bist_mode   (log_clock_select),
    .a_men       (log_write),
    .a_wen       (log_write),
    .a_addr      (log_addr),
    .a_din       (log_data[63:32]),
    .b_men       (read_enable),
    .b_ren       (read_enable),
    .b_addr      (read_addr),
    .b_dout      (read_data[63:32]),
    .bist_en     (mbist_en),
    .a_bist_men  (mbist_wen),
    .a_bist_wen  (mbist_wen),
    .a_bist_ren  (1'b0),
    .a_bist_addr (mbist_addr),
    .a_bist_din  ({32{mbist_data}}),
    .a_dout      (log_port_a_dout[63:32]),
    .b_bist_men  (mbist_ren),
    .b_bist_ren  (mbist_ren),
    .b_bist_addr (mbist_addr)
  );

  dxe_sram_log u_log2 (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .bist_mode   (log_clock_select),
    .a_men       (log_write),
    .a_wen       (log_write),
    .a_addr      (log_addr),
    .a_din       (log_data[95:64]),
    .b_men       (read_enable),
    .b_ren       (read_enable),
    .b_addr      (read_addr),
    .b_dout      (read_data[95:64]),
    .bist_en     (mbist_en),
    .a_bist_men  (mbist_wen),
    .a_bist_wen  (mbist_wen),
    .a_bist_ren  (1'b0),
    .a_bist_addr (mbist_addr),
    .a_bist_din  ({32{mbist_data}}),
    .a_dout      (log_port_a_dout[95:64]),
    .b_bist_men  (mbist_ren),
    .b_bist_ren  (mbist_ren),
    .b_bist_addr (mbist_addr)
  );

  dxe_sram_log u_log3 (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .bist_mode   (log_clock_select),
    .a_men       (log_write),
    .a_wen       (log_write),
    .a_addr      (log_addr),
    .a_din       (log_data[127:96]),
    .b_men       (read_enable),
    .b_ren       (read_enable),
    .b_addr      (read_addr),
    .b_dout      (read_data[127:96]),
    .bist_en     (mbist_en),
    .a_bist_men  (mbist_wen),
    .a_bist_wen  (mbist_wen),
    .a_bist_ren  (1'b0),
    .a_bist_addr (mbist_addr),
    .a_bist_din  ({32{mbist_data}}),
    .a_dout      (log_port_a_dout[127:96]),
    .b_bist_men  (mbist_ren),
    .b_bist_ren  (mbist_ren),
    .b_bist_addr (mbist_addr)
  );

  dxe_top_log_read u_log_read (
    .host_clk        (host_clk),
    .rst_n           (host_rst_sync_n),
    .scan_mode       (scan_mode),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .core_clear_req  (core_clear_req),
    .core_clear_ack  (core_clear_ack),
    .host_clear_done (host_clear_done),
    .host_clear_ack  (host_clear_ack),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_ready     (drain_ready)
  );

  // ----------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------

  dxe_top_bist u_bist (
    .core_clk      (core_clk),
    .rst_n         (top_rst_n),
    .start         (bist_start),
    .drain_stop    (drain_stop),
    .drain_stopped (drain_stopped),
    .merge_idle    (merge_idle & write_idle),
    .log_clear     (log_clear),
    .bist_mode     (bist_mode),
    .bus_hold      (mbist_hold),
    .bus_en        (mbist_en),
    .bus_men       (mbist_men),
    .bus_wen       (mbist_wen),
    .bus_ren       (mbist_ren),
    .bus_addr      (mbist_addr),
    .bus_data      (mbist_data),
    .bus_clear     (mbist_clear),
    .shadow_fail   (mbist_fail),
    .log_read_data (read_data),
    .status        (bist_status)
  );

  // ----------------------------------------------------------
  // Test access port
  // ----------------------------------------------------------

  dxe_top_tap u_tap (
    .tck          (tck),
    .tap_rst_n    (tap_rst_n),
    .link_rst_n   (link_rst_n),
    .scan_mode    (scan_mode),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .snap_req     (snap_req),
    .snap_ir      (snap_ir),
    .snap_line    (snap_line),
    .snap_ack     (snap_ack),
    .snapshot     (snapshot),
    .bist_run_req (bist_run_req),
    .clear_req    (clear_req)
  );

  dxe_top_tap_bridge u_tap_bridge (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .scan_mode    (scan_mode),
    .snap_req     (snap_req),
    .snap_ir      (snap_ir),
    .snap_line    (snap_line),
    .bist_run_req (bist_run_req),
    .clear_req    (clear_req),
    .snap_ack     (snap_ack),
    .snapshot     (snapshot),
    .bist_start   (bist_start),
    .fmap_clear   (fmap_clear),
    .fmap_line    (fmap_line),
    .fmap_value   (fmap_value),
    .bist_status  (bist_status),
    .drop_count   (drop_count),
    .occupancy    (occupancy),
    .compared     (compared)
  );

endmodule
