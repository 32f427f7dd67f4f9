// ============================================================
// dxe_ch_command_path.v    Channel command check and timing model
// ============================================================

module dxe_ch_command_path #(
  parameter ARRIVAL_MIN = 32,
  parameter ARRIVAL_MAX = 64
) (
  input  wire         core_clk,
  input  wire         core_rst_n,

  // pattern stream, straight from the partition pins
  input  wire         pat_valid,
  input  wire [3:0]   pat_cmd,
  input  wire [2:0]   pat_stamp,
  input  wire [2:0]   pat_bank,
  input  wire [16:0]  pat_row,
  input  wire [9:0]   pat_col,
  input  wire         pat_bl32,
  input  wire [255:0] pat_wdata,
  input  wire [31:0]  pat_wmask,

  // configuration writes
  input  wire         cfg_we,
  input  wire [4:0]   cfg_addr,
  input  wire [15:0]  cfg_data,

  // memory BIST quiesce
  input  wire         mbist_hold,

  // column command
  output reg          col_valid,
  output reg          col_second,
  output reg          col_write,
  output reg          col_masked,
  output reg          col_bl32,
  output reg  [2:0]   col_bank,
  output reg  [5:0]   col_burst,
  output reg  [1:0]   col_wrap,
  output reg  [16:0]  col_row,
  output reg  [255:0] col_wdata,
  output reg  [31:0]  col_wmask,
  output reg  [7:0]   col_arrival,
  output reg          col_dbi_en,
  output reg  [15:0]  col_dq_mask,

  // activate
  output reg          act_valid,
  output reg  [2:0]   act_bank,

  // illegal command
  output reg          ill_valid,
  output reg  [3:0]   ill_op,
  output reg  [2:0]   ill_bank,
  output reg  [4:0]   ill_rule,
  output reg  [2:0]   ill_stamp,
  output reg  [5:0]   ill_burst,

  // refresh overdue
  output reg          overdue_valid,
  output reg  [2:0]   overdue_bank,

  // refused configuration write
  output wire         refused_valid,
  output wire [4:0]   refused_addr,

  // stop on fail enable
  output wire         stop_en
);

  // ------------------------------------------------------------
  // Command codes
  // ------------------------------------------------------------

  localparam [3:0] CMD_ACT   = 4'd1;
  localparam [3:0] CMD_RD    = 4'd2;
  localparam [3:0] CMD_WR    = 4'd3;
  localparam [3:0] CMD_MWR   = 4'd4;
  localparam [3:0] CMD_PRE   = 4'd5;
  localparam [3:0] CMD_PREA  = 4'd6;
  localparam [3:0] CMD_REFPB = 4'd7;
  localparam [3:0] CMD_REFAB = 4'd8;
  localparam [3:0] CMD_CFG   = 4'd9;

  // ------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------

  wire [9:0]  t_rcd;
  wire [9:0]  t_rp;
  wire [9:0]  t_rpab;
  wire [9:0]  t_ras;
  wire [9:0]  t_rrd;
  wire [9:0]  t_faw;
  wire [9:0]  t_ccd;
  wire [9:0]  t_rtw;
  wire [9:0]  t_wtr;
  wire [9:0]  t_rtp;
  wire [9:0]  t_wr;
  wire [9:0]  t_rfcab;
  wire [9:0]  t_rfcpb;
  wire [9:0]  t_pbr2pbr;
  wire [5:0]  t_rl;
  wire [3:0]  t_dqsck;
  wire [15:0] ref_limit;
  wire        dbi_en;
  wire        bl_otf;
  wire        bl_fixed32;
  wire [15:0] dq_mask;

  dxe_ch_cmd_config #(
    .ARRIVAL_MIN (ARRIVAL_MIN),
    .ARRIVAL_MAX (ARRIVAL_MAX)
  ) u_config (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .hold          (mbist_hold),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .t_rcd         (t_rcd),
    .t_rp          (t_rp),
    .t_rpab        (t_rpab),
    .t_ras         (t_ras),
    .t_rrd         (t_rrd),
    .t_faw         (t_faw),
    .t_ccd         (t_ccd),
    .t_rtw         (t_rtw),
    .t_wtr         (t_wtr),
    .t_rtp         (t_rtp),
    .t_wr          (t_wr),
    .t_rfcab       (t_rfcab),
    .t_rfcpb       (t_rfcpb),
    .t_pbr2pbr     (t_pbr2pbr),
    .t_rl          (t_rl),
    .t_dqsck       (t_dqsck),
    .ref_limit     (ref_limit),
    .dbi_en        (dbi_en),
    .stop_en       (stop_en),
    .bl_otf        (bl_otf),
    .bl_fixed32    (bl_fixed32),
    .dq_mask       (dq_mask),
    .refused_valid (refused_valid),
    .refused_addr  (refused_addr)
  );

  // ------------------------------------------------------------
  // Sample stage, edge C
  // ------------------------------------------------------------

  reg         sample_valid;
  reg [3:0]   sample_cmd;
  reg [2:0]   sample_stamp;
  reg [2:0]   sample_bank;
  reg [16:0]  sample_row;
  reg [9:0]   sample_col;
  reg         sample_bl32;
  reg [255:0] sample_wdata;
  reg [31:0]  sample_wmask;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pat_valid;
    end
  end

  always @(posedge core_clk) begin
    sample_cmd   <= pat_cmd;
    sample_stamp <= pat_stamp;
    sample_bank  <= pat_bank;
    sample_row   <= pat_row;
    sample_col   <= pat_col;
    sample_bl32  <= pat_bl32;
    sample_wdata <= pat_wdata;
    sample_wmask <= pat_wmask;
  end

  // command decode
  wire       accept         = sample_valid & !mbist_hold;
  wire       type_act       = sample_cmd == CMD_ACT;
  wire       type_read      = sample_cmd == CMD_RD;
  wire       type_write     = (sample_cmd == CMD_WR) | (sample_cmd == CMD_MWR);
  wire       type_pre       = sample_cmd == CMD_PRE;
  wire       type_prea      = sample_cmd == CMD_PREA;
  wire       type_refpb     = sample_cmd == CMD_REFPB;
  wire       type_refab     = sample_cmd == CMD_REFAB;
  wire       is_act         = accept & type_act;
  wire       is_read        = accept & type_read;
  wire       is_write       = accept & type_write;
  wire       is_masked      = accept & (sample_cmd == CMD_MWR);
  wire       is_pre         = accept & type_pre;
  wire       is_prea        = accept & type_prea;
  wire       is_refpb       = accept & type_refpb;
  wire       is_refab       = accept & type_refab;
  wire       is_unsupported = accept & (sample_cmd > CMD_CFG);
  wire [7:0] bank_select    = 8'd1 << sample_bank;

  // burst length and column address
  wire       burst32        = (bl_otf & sample_bl32) | bl_fixed32;
  wire       read_col_bad   = sample_col[1:0] != 2'd0;
  wire       write_col_bad  = (sample_col[3:0] != 4'd0) | (burst32 & sample_col[4]);
  wire       col_bad        = (is_read & read_col_bad) | (is_write & write_col_bad);

  // first beat of the read, in beats from the start of frame C
  wire [6:0] arrival_clocks = {4'd0, sample_stamp} + {1'b0, t_rl};
  wire [7:0] arrival        = {arrival_clocks, 1'b0} + {4'd0, t_dqsck};

  // ------------------------------------------------------------
  // Constraints of the sampled command
  // ------------------------------------------------------------

  wire [4:0]  own_en;
  wire [4:0]  other_en;
  wire [54:0] own_limit;
  wire [54:0] other_limit;
  wire [19:0] own_rule;
  wire [19:0] other_rule;
  wire        all_bank_en;
  wire [10:0] all_bank_limit;
  wire [3:0]  all_bank_rule;

  dxe_ch_cmd_constraint u_constraint (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .valid          (accept),
    .activate       (type_act),
    .read           (type_read),
    .write          (type_write),
    .precharge      (type_pre),
    .precharge_all  (type_prea),
    .refresh_bank   (type_refpb),
    .refresh_all    (type_refab),
    .burst32        (burst32),
    .stamp          (sample_stamp),
    .t_rcd          (t_rcd),
    .t_rp           (t_rp),
    .t_rpab         (t_rpab),
    .t_ras          (t_ras),
    .t_rrd          (t_rrd),
    .t_faw          (t_faw),
    .t_ccd          (t_ccd),
    .t_rtw          (t_rtw),
    .t_wtr          (t_wtr),
    .t_rtp          (t_rtp),
    .t_wr           (t_wr),
    .t_rfcab        (t_rfcab),
    .t_rfcpb        (t_rfcpb),
    .t_pbr2pbr      (t_pbr2pbr),
    .own_en         (own_en),
    .other_en       (other_en),
    .own_limit      (own_limit),
    .other_limit    (other_limit),
    .own_rule       (own_rule),
    .other_rule     (other_rule),
    .all_bank_en    (all_bank_en),
    .all_bank_limit (all_bank_limit),
    .all_bank_rule  (all_bank_rule)
  );

  // ------------------------------------------------------------
  // Refresh overdue
  // ------------------------------------------------------------

  wire [7:0] refreshed = {8{is_refab}} | ({8{is_refpb}} & bank_select);
  wire       overdue;
  wire [2:0] pending_bank;
  wire       overdue_report;

  dxe_ch_cmd_refresh u_refresh (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .refreshed    (refreshed),
    .ref_limit    (ref_limit),
    .report       (overdue_report),
    .overdue      (overdue),
    .overdue_bank (pending_bank)
  );

  // ------------------------------------------------------------
  // Check stage, edge C+1
  // ------------------------------------------------------------

  reg         check_act;
  reg         check_read;
  reg         check_write;
  reg         check_masked;
  reg         check_pre;
  reg         check_prea;
  reg         check_refpb;
  reg         check_refab;
  reg         check_unsupported;
  reg         check_col_bad;
  reg [3:0]   check_cmd;
  reg [2:0]   check_stamp;
  reg [2:0]   check_bank;
  reg [7:0]   check_bank_select;
  reg [16:0]  check_row;
  reg [9:2]   check_col;
  reg         check_bl32;
  reg [7:0]   check_arrival;
  reg         check_dbi_en;
  reg [15:0]  check_dq_mask;
  reg [255:0] check_wdata;
  reg [31:0]  check_wmask;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_act         <= 1'b0;
      check_read        <= 1'b0;
      check_write       <= 1'b0;
      check_masked      <= 1'b0;
      check_pre         <= 1'b0;
      check_prea        <= 1'b0;
      check_refpb       <= 1'b0;
      check_refab       <= 1'b0;
      check_unsupported <= 1'b0;
      check_col_bad     <= 1'b0;
    end else begin
      check_act         <= is_act;
      check_read        <= is_read;
      check_write       <= is_write;
      check_masked      <= is_masked;
      check_pre         <= is_pre;
      check_prea        <= is_prea;
      check_refpb       <= is_refpb;
      check_refab       <= is_refab;
      check_unsupported <= is_unsupported;
      check_col_bad     <= col_bad;
    end
  end

  always @(posedge core_clk) begin
    check_cmd         <= sample_cmd;
    check_stamp       <= sample_stamp;
    check_bank        <= sample_bank;
    check_bank_select <= bank_select;
    check_row         <= sample_row;
    check_col         <= sample_col[9:2];
    check_bl32        <= burst32;
    check_arrival     <= arrival;
    check_dbi_en      <= dbi_en;
    check_dq_mask     <= dq_mask;
    check_wdata       <= sample_wdata;
    check_wmask       <= sample_wmask;
  end

  // ------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------

  wire [7:0]  bank_open;
  wire        selected_open;
  wire        any_open;
  wire [16:0] open_row;

  dxe_ch_cmd_bank_state u_bank_state (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .activate         (check_act),
    .precharge        (check_pre),
    .precharge_all    (check_prea),
    .bank             (check_bank),
    .bank_select      (check_bank_select),
    .row              (check_row),
    .next_bank_select (bank_select),
    .bank_open        (bank_open),
    .selected_open    (selected_open),
    .any_open         (any_open),
    .open_row         (open_row)
  );

  // ------------------------------------------------------------
  // Timing table
  // ------------------------------------------------------------

  wire       early;
  wire [4:0] early_rule;

  dxe_ch_cmd_timing_table u_timing_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .own_en         (own_en),
    .other_en       (other_en),
    .own_limit      (own_limit),
    .other_limit    (other_limit),
    .own_rule       (own_rule),
    .other_rule     (other_rule),
    .all_bank_en    (all_bank_en),
    .all_bank_limit (all_bank_limit),
    .all_bank_rule  (all_bank_rule),
    .activate       (check_act),
    .read           (check_read),
    .write          (check_write),
    .precharge      (check_pre),
    .precharge_all  (check_prea),
    .refresh_bank   (check_refpb),
    .refresh_all    (check_refab),
    .bank_select    (check_bank_select),
    .bank_open      (bank_open),
    .next_stamp     (sample_stamp),
    .early          (early),
    .early_rule     (early_rule)
  );

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------

  // State rules come before the timing rules, the lowest code wins.
  wire       check_column  = check_read | check_write;
  wire [5:0] state_break   = {check_col_bad,
                              check_refab & any_open,
                              check_refpb & selected_open,
                              check_column & !selected_open,
                              check_act & selected_open,
                              check_unsupported};
  wire [4:0] state_rule    = state_break[0] ? 5'd1 :
                             state_break[1] ? 5'd2 :
                             state_break[2] ? 5'd3 :
                             state_break[3] ? 5'd4 :
                             state_break[4] ? 5'd5 :
                                              5'd6;
  wire       state_bad     = |state_break;
  wire       illegal       = state_bad | early;
  wire [4:0] rule          = state_bad ? state_rule : early_rule;
  wire       col_legal     = check_column & !illegal;
  wire       second_due    = col_valid & col_bl32;

  // An overdue bank waits while an illegal command holds the bank
  // field of the record.
  assign overdue_report = !illegal & !mbist_hold;

  // ------------------------------------------------------------
  // Output stage, edge C+2
  // ------------------------------------------------------------

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      col_valid     <= 1'b0;
      col_second    <= 1'b0;
      act_valid     <= 1'b0;
      ill_valid     <= 1'b0;
      overdue_valid <= 1'b0;
    end else begin
      col_valid     <= col_legal;
      col_second    <= second_due;
      act_valid     <= check_act;
      ill_valid     <= illegal;
      overdue_valid <= overdue & overdue_report;
    end
  end

  // column fields hold through the second half of a BL32 burst
  always @(posedge core_clk) begin
    if (check_column && !second_due) begin
      col_write   <= check_write;
      col_masked  <= check_masked;
      col_bl32    <= check_bl32;
      col_bank    <= check_bank;
      col_burst   <= check_col[9:4];
      col_wrap    <= check_col[3:2];
      col_row     <= open_row;
      col_arrival <= check_arrival;
      col_dbi_en  <= check_dbi_en;
      col_dq_mask <= check_dq_mask;
    end
  end

  // The write data moves every cycle, so after a BL32 write it
  // brings the next sampled cycle's beats for the second half.
  always @(posedge core_clk) begin
    col_wdata    <= check_wdata;
    col_wmask    <= check_wmask;
    act_bank     <= check_bank;
    ill_op       <= check_cmd;
    ill_bank     <= check_bank;
    ill_rule     <= rule;
    ill_stamp    <= check_stamp;
    ill_burst    <= check_col[9:4];
    overdue_bank <= pending_bank;
  end

endmodule
