// ============================================================
// dxe_channel.v    Channel expectation and compare partition
// ============================================================

module dxe_channel #(
  parameter AQ_DEPTH = 3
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out
);

  // ------------------------------------------------------------
  // Arrival range of the read pipeline
  // ------------------------------------------------------------

  // A read sampled at edge C can meet its last frame N from edge
  // C+3 on, enters the queue at C+5 unless it is taken earlier, and
  // frees its entry at N+2. With N = C + floor((a + 15) / 16) for a
  // first beat a = A - 16*C, reads at one per cycle keep N - C - 3
  // entries busy, which sets the range that AQ_DEPTH covers.
  localparam READ_TO_LANE  = 3;
  localparam READ_TO_QUEUE = 5;
  localparam LANE_TO_FREE  = 2;
  localparam ARRIVAL_MIN   = 16 * READ_TO_LANE - 15;
  localparam ARRIVAL_MAX   = 16 * (AQ_DEPTH + READ_TO_QUEUE - LANE_TO_FREE);

  // ------------------------------------------------------------
  // BIST collar
  // ------------------------------------------------------------

  wire         hold;
  wire         bist_en;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [8:0]   bist_addr;
  wire [255:0] bist_din;
  wire         bist_read;
  wire [255:0] read_data;

  dxe_ch_data_bist_collar u_bist_collar (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .mbist_hold  (mbist_hold),
    .mbist_en    (mbist_en),
    .mbist_men   (mbist_men),
    .mbist_wen   (mbist_wen),
    .mbist_ren   (mbist_ren),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail),
    .hold        (hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_read   (bist_read),
    .read_data   (read_data)
  );

  // ------------------------------------------------------------
  // Command path
  // ------------------------------------------------------------

  wire         col_valid;
  wire         col_second;
  wire         col_write;
  wire         col_masked;
  wire         col_bl32;
  wire [2:0]   col_bank;
  wire [5:0]   col_burst;
  wire [1:0]   col_wrap;
  wire [16:0]  col_row;
  wire [255:0] col_wdata;
  wire [31:0]  col_wmask;
  wire [7:0]   col_arrival;
  wire         col_dbi_en;
  wire [15:0]  col_dq_mask;
  wire         act_valid;
  wire [2:0]   act_bank;
  wire         ill_valid;
  wire [3:0]   ill_op;
  wire [2:0]   ill_bank;
  wire [4:0]   ill_rule;
  wire [2:0]   ill_stamp;
  wire [5:0]   ill_burst;
  wire         overdue_valid;
  wire [2:0]   overdue_bank;
  wire         refused_valid;
  wire [4:0]   refused_addr;
  wire         stop_en;

  dxe_ch_command_path #(
    .ARRIVAL_MIN (ARRIVAL_MIN),
    .ARRIVAL_MAX (ARRIVAL_MAX)
  ) u_command_path (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pat_valid     (pat_valid),
    .pat_cmd       (pat_cmd),
    .pat_stamp     (pat_stamp),
    .pat_bank      (pat_bank),
    .pat_row       (pat_row),
    .pat_col       (pat_col),
    .pat_bl32      (pat_bl32),
    .pat_wdata     (pat_wdata),
    .pat_wmask     (pat_wmask),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .mbist_hold    (hold),
    .col_valid     (col_valid),
    .col_second    (col_second),
    .col_write     (col_write),
    .col_masked    (col_masked),
    .col_bl32      (col_bl32),
    .col_bank      (col_bank),
    .col_burst     (col_burst),
    .col_wrap      (col_wrap),
    .col_row       (col_row),
    .col_wdata     (col_wdata),
    .col_wmask     (col_wmask),
    .col_arrival   (col_arrival),
    .col_dbi_en    (col_dbi_en),
    .col_dq_mask   (col_dq_mask),
    .act_valid     (act_valid),
    .act_bank      (act_bank),
    .ill_valid     (ill_valid),
    .ill_op        (ill_op),
    .ill_bank      (ill_bank),
    .ill_rule      (ill_rule),
    .ill_stamp     (ill_stamp),
    .ill_burst     (ill_burst),
    .overdue_valid (overdue_valid),
    .overdue_bank  (overdue_bank),
    .refused_valid (refused_valid),
    .refused_addr  (refused_addr),
    .stop_en       (stop_en)
  );

  // ------------------------------------------------------------
  // Shadow
  // ------------------------------------------------------------

  wire [5:0] access_burst;
  wire       read_unknown;

  dxe_ch_data_shadow u_shadow (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .hold         (hold),
    .col_valid    (col_valid),
    .col_second   (col_second),
    .col_write    (col_write),
    .col_masked   (col_masked),
    .col_bank     (col_bank),
    .col_burst    (col_burst),
    .col_wdata    (col_wdata),
    .col_wmask    (col_wmask),
    .act_valid    (act_valid),
    .act_bank     (act_bank),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_read    (bist_read),
    .access_burst (access_burst),
    .read_unknown (read_unknown),
    .read_data    (read_data)
  );

  // ------------------------------------------------------------
  // Arrival queue
  // ------------------------------------------------------------

  wire         take_known;
  wire [3:0]   take_offset;
  wire         compare_valid;
  wire [255:0] expect_data;
  wire [1:0]   expect_wrap;
  wire         expect_dbi_en;
  wire [15:0]  expect_dq_mask;
  wire [2:0]   expect_bank;
  wire [16:0]  expect_row;
  wire [5:0]   expect_burst;
  wire         expect_half;
  wire         expect_bl32;
  wire         overflow;

  dxe_ch_data_arrival_queue #(
    .DEPTH (AQ_DEPTH)
  ) u_arrival_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .hold           (hold),
    .col_valid      (col_valid),
    .col_second     (col_second),
    .col_write      (col_write),
    .col_bl32       (col_bl32),
    .col_bank       (col_bank),
    .col_row        (col_row),
    .col_wrap       (col_wrap),
    .col_arrival    (col_arrival),
    .col_dbi_en     (col_dbi_en),
    .col_dq_mask    (col_dq_mask),
    .access_burst   (access_burst),
    .read_unknown   (read_unknown),
    .read_data      (read_data),
    .take_known     (take_known),
    .take_offset    (take_offset),
    .compare_valid  (compare_valid),
    .expect_data    (expect_data),
    .expect_wrap    (expect_wrap),
    .expect_dbi_en  (expect_dbi_en),
    .expect_dq_mask (expect_dq_mask),
    .expect_bank    (expect_bank),
    .expect_row     (expect_row),
    .expect_burst   (expect_burst),
    .expect_half    (expect_half),
    .expect_bl32    (expect_bl32),
    .overflow       (overflow)
  );

  // ------------------------------------------------------------
  // Frame capture and alignment
  // ------------------------------------------------------------

  wire [255:0] lane_data;
  wire [31:0]  lane_dbi;
  wire [15:0]  lane_beat_valid;

  dxe_ch_data_align u_align (
    .clk             (core_clk),
    .scan_mode       (scan_mode),
    .frm_data        (frm_data),
    .frm_dbi         (frm_dbi),
    .frm_valid       (frm_valid),
    .take_known      (take_known),
    .take_offset     (take_offset),
    .lane_data       (lane_data),
    .lane_dbi        (lane_dbi),
    .lane_beat_valid (lane_beat_valid)
  );

  // ------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------

  wire         compared;
  wire         miscompare;
  wire [15:0]  mc_beats;
  wire [15:0]  mc_dq;
  wire [1:0]   mc_dbi;
  wire         mc_nodata;
  wire [2:0]   mc_bank;
  wire [16:0]  mc_row;
  wire [5:0]   mc_burst;
  wire         mc_half;
  wire         mc_bl32;

  dxe_ch_data_compare u_compare (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .compare_valid   (compare_valid),
    .lane_data       (lane_data),
    .lane_dbi        (lane_dbi),
    .lane_beat_valid (lane_beat_valid),
    .expect_data     (expect_data),
    .expect_wrap     (expect_wrap),
    .expect_dbi_en   (expect_dbi_en),
    .expect_dq_mask  (expect_dq_mask),
    .expect_bank     (expect_bank),
    .expect_row      (expect_row),
    .expect_burst    (expect_burst),
    .expect_half     (expect_half),
    .expect_bl32     (expect_bl32),
    .compared        (compared),
    .miscompare      (miscompare),
    .fail_beats      (mc_beats),
    .fail_lines      (mc_dq),
    .fail_dbi        (mc_dbi),
    .fail_nodata     (mc_nodata),
    .fail_bank       (mc_bank),
    .fail_row        (mc_row),
    .fail_burst      (mc_burst),
    .fail_half       (mc_half),
    .fail_bl32       (mc_bl32)
  );

  // ------------------------------------------------------------
  // Fail record
  // ------------------------------------------------------------

  dxe_ch_data_fail_record u_fail_record (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .hold          (hold),
    .stop_en       (stop_en),
    .compared      (compared),
    .miscompare    (miscompare),
    .mc_beats      (mc_beats),
    .mc_dq         (mc_dq),
    .mc_dbi        (mc_dbi),
    .mc_nodata     (mc_nodata),
    .mc_bank       (mc_bank),
    .mc_row        (mc_row),
    .mc_burst      (mc_burst),
    .mc_half       (mc_half),
    .mc_bl32       (mc_bl32),
    .ill_valid     (ill_valid),
    .ill_op        (ill_op),
    .ill_bank      (ill_bank),
    .ill_rule      (ill_rule),
    .ill_stamp     (ill_stamp),
    .ill_burst     (ill_burst),
    .overdue_valid (overdue_valid),
    .overdue_bank  (overdue_bank),
    .refused_valid (refused_valid),
    .refused_addr  (refused_addr),
    .overflow      (overflow),
    .fail_valid    (fail_valid),
    .fail_record   (fail_record),
    .fail_dq       (fail_dq),
    .fail_compared (fail_compared),
    .sof_fail      (sof_fail)
  );

  // ------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------

  // chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
