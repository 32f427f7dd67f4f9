// ============================================================
// dxe_ch_cmd_constraint.v    Timing constraints set by a command
// ============================================================

module dxe_ch_cmd_constraint (
  input  wire        clk,
  input  wire        rst_n,

  // sampled command, types decoded without the valid
  input  wire        valid,
  input  wire        activate,
  input  wire        read,
  input  wire        write,
  input  wire        precharge,
  input  wire        precharge_all,
  input  wire        refresh_bank,
  input  wire        refresh_all,
  input  wire        burst32,
  input  wire [2:0]  stamp,

  // timing parameters
  input  wire [9:0]  t_rcd,
  input  wire [9:0]  t_rp,
  input  wire [9:0]  t_rpab,
  input  wire [9:0]  t_ras,
  input  wire [9:0]  t_rrd,
  input  wire [9:0]  t_faw,
  input  wire [9:0]  t_ccd,
  input  wire [9:0]  t_rtw,
  input  wire [9:0]  t_wtr,
  input  wire [9:0]  t_rtp,
  input  wire [9:0]  t_wr,
  input  wire [9:0]  t_rfcab,
  input  wire [9:0]  t_rfcpb,
  input  wire [9:0]  t_pbr2pbr,

  // constraints per entry type: ACT, RD, WR, PRE, REFPB
  output reg  [4:0]  own_en,
  output reg  [4:0]  other_en,
  output reg  [54:0] own_limit,
  output reg  [54:0] other_limit,
  output reg  [19:0] own_rule,
  output reg  [19:0] other_rule,

  // constraint on the REFAB entry
  output reg         all_bank_en,
  output reg  [10:0] all_bank_limit,
  output reg  [3:0]  all_bank_rule
);

  // ------------------------------------------------------------
  // Rule codes
  // ------------------------------------------------------------

  // Codes 16 to 19 are held modulo 16, the table restores bit 4.
  localparam [3:0] RULE_RRD     = 4'd7;
  localparam [3:0] RULE_FAW     = 4'd8;
  localparam [3:0] RULE_RP      = 4'd9;
  localparam [3:0] RULE_RCD     = 4'd10;
  localparam [3:0] RULE_RAS     = 4'd11;
  localparam [3:0] RULE_CCD     = 4'd12;
  localparam [3:0] RULE_RTW     = 4'd13;
  localparam [3:0] RULE_WTR     = 4'd14;
  localparam [3:0] RULE_RTP     = 4'd15;
  localparam [3:0] RULE_WR      = 4'd0;
  localparam [3:0] RULE_RFCPB   = 4'd1;
  localparam [3:0] RULE_RFCAB   = 4'd2;
  localparam [3:0] RULE_PBR2PBR = 4'd3;

  // ------------------------------------------------------------
  // Command time offset
  // ------------------------------------------------------------

  // A column command adds its own burst time, 8 or 16 clocks.
  wire       column        = read | write;
  wire       activation    = activate | refresh_bank;
  wire       any_precharge = precharge | precharge_all;
  wire [4:0] offset        = {column & burst32, column & ~burst32, stamp};
  wire [9:0] t_precharge   = precharge_all ? t_rpab : t_rp;

  // ------------------------------------------------------------
  // Four-activate window
  // ------------------------------------------------------------

  // Expiries of the last three activations, ACT or REFPB. The oldest
  // bounds the activation after the current one, so it is written into
  // the ACT and REFPB entries.
  reg  [9:0]  window_newest;
  reg  [9:0]  window_middle;
  reg  [9:0]  window_oldest;

  wire [10:0] window_limit = {1'b0, window_oldest};
  wire [10:0] faw_expiry   = {8'd0, stamp} + {1'b0, t_faw};
  wire [10:0] rrd_limit    = {8'd0, stamp} + {1'b0, t_rrd};
  wire        faw_binds    = window_limit > rrd_limit;

  wire [9:0]  newest_next;
  wire [9:0]  newest_aged;
  wire [9:0]  middle_aged;
  wire [9:0]  oldest_aged;

  dxe_ch_cmd_age u_age_expiry (
    .limit      (faw_expiry),
    .limit_next (newest_next)
  );

  dxe_ch_cmd_age u_age_newest (
    .limit      ({1'b0, window_newest}),
    .limit_next (newest_aged)
  );

  dxe_ch_cmd_age u_age_middle (
    .limit      ({1'b0, window_middle}),
    .limit_next (middle_aged)
  );

  dxe_ch_cmd_age u_age_oldest (
    .limit      (window_limit),
    .limit_next (oldest_aged)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_newest <= 10'd0;
      window_middle <= 10'd0;
      window_oldest <= 10'd0;
    end else if (valid && activation) begin
      window_newest <= newest_next;
      window_middle <= newest_aged;
      window_oldest <= middle_aged;
    end else begin
      window_newest <= newest_aged;
      window_middle <= middle_aged;
      window_oldest <= oldest_aged;
    end
  end

  // ------------------------------------------------------------
  // ACT entries
  // ------------------------------------------------------------

  wire [9:0]  act_param      = any_precharge ? t_precharge :
                               refresh_bank  ? t_rfcpb     :
                                               t_rfcab;
  wire [3:0]  act_rule       = any_precharge ? RULE_RP     :
                               refresh_bank  ? RULE_RFCPB  :
                                               RULE_RFCAB;
  wire [10:0] act_sum        = {6'd0, offset} + {1'b0, act_param};

  // An activation, ACT or REFPB, holds the next activation of another
  // bank by t_rrd or by the four-activate window, whichever ends later
  // (rule 7 on a tie).
  wire [10:0] activation_other      = faw_binds ? window_limit : rrd_limit;
  wire [3:0]  activation_other_rule = faw_binds ? RULE_FAW     : RULE_RRD;

  // After a REFPB, an ACT to its own bank waits for t_rfcpb and for the
  // four-activate window (rule 8 on a tie).
  wire        act_own_faw    = activate | (refresh_bank & (window_limit >= act_sum));
  wire [10:0] act_own        = act_own_faw ? window_limit : act_sum;
  wire [3:0]  act_own_rule   = act_own_faw ? RULE_FAW     : act_rule;
  wire [10:0] act_other      = activation ? activation_other      : act_sum;
  wire [3:0]  act_other_rule = activation ? activation_other_rule : act_rule;

  // ------------------------------------------------------------
  // RD and WR entries
  // ------------------------------------------------------------

  wire [9:0]  read_param  = activate     ? t_rcd   :
                            read         ? t_ccd   :
                            write        ? t_wtr   :
                            refresh_bank ? t_rfcpb :
                                           t_rfcab;
  wire [3:0]  read_rule   = activate     ? RULE_RCD   :
                            read         ? RULE_CCD   :
                            write        ? RULE_WTR   :
                            refresh_bank ? RULE_RFCPB :
                                           RULE_RFCAB;
  wire [10:0] read_sum    = {6'd0, offset} + {1'b0, read_param};

  wire [9:0]  write_param = activate     ? t_rcd   :
                            read         ? t_rtw   :
                            write        ? t_ccd   :
                            refresh_bank ? t_rfcpb :
                                           t_rfcab;
  wire [3:0]  write_rule  = activate     ? RULE_RCD   :
                            read         ? RULE_RTW   :
                            write        ? RULE_CCD   :
                            refresh_bank ? RULE_RFCPB :
                                           RULE_RFCAB;
  wire [10:0] write_sum   = {6'd0, offset} + {1'b0, write_param};

  // ------------------------------------------------------------
  // PRE entries
  // ------------------------------------------------------------

  wire [9:0]  pre_param   = activate     ? t_ras   :
                            read         ? t_rtp   :
                            write        ? t_wr    :
                            refresh_bank ? t_rfcpb :
                                           t_rfcab;
  wire [3:0]  pre_rule    = activate     ? RULE_RAS   :
                            read         ? RULE_RTP   :
                            write        ? RULE_WR    :
                            refresh_bank ? RULE_RFCPB :
                                           RULE_RFCAB;
  wire [10:0] pre_sum     = {6'd0, offset} + {1'b0, pre_param};

  // ------------------------------------------------------------
  // REFPB entries
  // ------------------------------------------------------------

  // REFPB to its own bank is held by t_rfcpb and t_pbr2pbr at once.
  wire        pbr_binds     = t_pbr2pbr > t_rfcpb;
  wire [9:0]  refpb_param       = any_precharge ? t_precharge  :
                                  !refresh_bank ? t_rfcab      :
                                  pbr_binds     ? t_pbr2pbr    :
                                                  t_rfcpb;
  wire [3:0]  refpb_rule        = any_precharge ? RULE_RP      :
                                  !refresh_bank ? RULE_RFCAB   :
                                  pbr_binds     ? RULE_PBR2PBR :
                                                  RULE_RFCPB;
  wire [10:0] refpb_sum         = {6'd0, offset} + {1'b0, refpb_param};

  wire [9:0]  refpb_other_param    = precharge_all ? t_rpab       :
                                     refresh_bank  ? t_pbr2pbr    :
                                                     t_rfcab;
  wire [3:0]  refpb_other_sum_rule = precharge_all ? RULE_RP      :
                                     refresh_bank  ? RULE_PBR2PBR :
                                                     RULE_RFCAB;
  wire [10:0] refpb_other_sum      = {6'd0, offset} + {1'b0, refpb_other_param};

  // A REFPB is an activation: an ACT holds the REFPB of another bank by
  // t_rrd and the window, and of its own bank by the window; a REFPB
  // holds every REFPB by the window as well (rule 8 on a tie).
  wire        refpb_own_faw     = activate | (refresh_bank & (window_limit >= refpb_sum));
  wire [10:0] refpb_own         = refpb_own_faw ? window_limit : refpb_sum;
  wire [3:0]  refpb_own_rule    = refpb_own_faw ? RULE_FAW     : refpb_rule;
  wire        refpb_other_faw   = refresh_bank & (window_limit >= refpb_other_sum);
  wire [10:0] refpb_other       = activate        ? activation_other      :
                                  refpb_other_faw ? window_limit          :
                                                    refpb_other_sum;
  wire [3:0]  refpb_other_rule  = activate        ? activation_other_rule :
                                  refpb_other_faw ? RULE_FAW              :
                                                    refpb_other_sum_rule;

  // ------------------------------------------------------------
  // Constraint register
  // ------------------------------------------------------------

  // The values follow the bare command type. The valid only gates
  // the enables, which keeps it off the adder paths.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_en      <= 5'd0;
      other_en    <= 5'd0;
      all_bank_en <= 1'b0;
    end else begin
      own_en[0]   <= valid & (activate | any_precharge | refresh_bank | refresh_all);
      own_en[1]   <= valid & (activate | column | refresh_bank | refresh_all);
      own_en[2]   <= valid & (activate | column | refresh_bank | refresh_all);
      own_en[3]   <= valid & (activate | column | refresh_bank | refresh_all);
      own_en[4]   <= valid & (activate | any_precharge | refresh_bank | refresh_all);
      other_en[0] <= valid & (activate | precharge_all | refresh_bank | refresh_all);
      other_en[1] <= valid & (column | refresh_all);
      other_en[2] <= valid & (column | refresh_all);
      other_en[3] <= valid & refresh_all;
      other_en[4] <= valid & (activate | precharge_all | refresh_bank | refresh_all);
      all_bank_en <= valid & (any_precharge | refresh_bank | refresh_all);
    end
  end

  // RD, WR and PRE entries take one value for every bank, only
  // their enables differ.
  always @(posedge clk) begin
    own_limit      <= {refpb_own, pre_sum, write_sum, read_sum, act_own};
    other_limit    <= {refpb_other, pre_sum, write_sum, read_sum, act_other};
    own_rule       <= {refpb_own_rule, pre_rule, write_rule, read_rule, act_own_rule};
    other_rule     <= {refpb_other_rule , pre_rule, write_rule, read_rule, act_other_rule};
    // the REFAB entry takes the ACT value of every other command
    all_bank_limit <= act_sum;
    all_bank_rule  <= act_rule;
  end

endmodule
