// ============================================================
// dxe_ch_cmd_timing_table.v    Per-bank earliest-time table
// ============================================================

module dxe_ch_cmd_timing_table (
  input  wire        clk,
  input  wire        rst_n,

  // constraints per entry type: ACT, RD, WR, PRE, REFPB
  input  wire [4:0]  own_en,
  input  wire [4:0]  other_en,
  input  wire [54:0] own_limit,
  input  wire [54:0] other_limit,
  input  wire [19:0] own_rule,
  input  wire [19:0] other_rule,
  input  wire        all_bank_en,
  input  wire [10:0] all_bank_limit,
  input  wire [3:0]  all_bank_rule,

  // command in the check stage
  input  wire        activate,
  input  wire        read,
  input  wire        write,
  input  wire        precharge,
  input  wire        precharge_all,
  input  wire        refresh_bank,
  input  wire        refresh_all,
  input  wire [7:0]  bank_select,
  input  wire [7:0]  bank_open,

  // stamp of the command in the sample stage
  input  wire [2:0]  next_stamp,

  // verdict
  output wire        early,
  output wire [4:0]  early_rule
);

  // ------------------------------------------------------------
  // Precharge of closed banks
  // ------------------------------------------------------------

  // PRE to a closed bank has no effect, so PRE and PREA constrain
  // and are checked only on the banks that they close.
  wire       any_precharge = precharge | precharge_all;
  wire [7:0] closing       = bank_open & ({8{precharge_all}} | ({8{precharge}} & bank_select));
  wire [7:0] bank_gate     = any_precharge ? closing : 8'hff;
  wire       all_bank_gate = !any_precharge | (|closing);

  // ------------------------------------------------------------
  // Bank entries
  // ------------------------------------------------------------

  wire [39:0]  entry_early;
  wire [159:0] entry_rule;

  genvar type_index;
  genvar bank_index;

  generate
    for (type_index = 0; type_index < 5; type_index = type_index + 1) begin : g_type
      wire [10:0] own_value   = own_limit[11*type_index +: 11];
      wire [10:0] other_value = other_limit[11*type_index +: 11];
      wire [9:0]  own_next;
      wire [9:0]  other_next;
      wire        own_early;
      wire        other_early;

      dxe_ch_cmd_age u_own_age (
        .limit      (own_value),
        .limit_next (own_next)
      );

      dxe_ch_cmd_age u_other_age (
        .limit      (other_value),
        .limit_next (other_next)
      );

      assign own_early   = (own_next[9:3] != 7'd0) | (own_next[2:0] > next_stamp);
      assign other_early = (other_next[9:3] != 7'd0) | (other_next[2:0] > next_stamp);

      for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank
        dxe_ch_cmd_timing_entry u_entry (
          .clk         (clk),
          .rst_n       (rst_n),
          .own_bank    (bank_select[bank_index]),
          .bank_gate   (bank_gate[bank_index]),
          .own_en      (own_en[type_index]),
          .own_limit   (own_value),
          .own_next    (own_next),
          .own_early   (own_early),
          .own_rule    (own_rule[4*type_index +: 4]),
          .other_en    (other_en[type_index]),
          .other_limit (other_value),
          .other_next  (other_next),
          .other_early (other_early),
          .other_rule  (other_rule[4*type_index +: 4]),
          .next_stamp  (next_stamp),
          .early       (entry_early[8*type_index + bank_index]),
          .rule        (entry_rule[4*(8*type_index + bank_index) +: 4])
        );
      end
    end
  endgenerate

  // ------------------------------------------------------------
  // REFAB entry
  // ------------------------------------------------------------

  wire       all_bank_early;
  wire [3:0] all_bank_entry_rule;
  wire [9:0] all_bank_next;
  wire       all_bank_next_early;

  dxe_ch_cmd_age u_all_bank_age (
    .limit      (all_bank_limit),
    .limit_next (all_bank_next)
  );

  assign all_bank_next_early = (all_bank_next[9:3] != 7'd0) | (all_bank_next[2:0] > next_stamp);

  dxe_ch_cmd_timing_entry u_all_bank_entry (
    .clk         (clk),
    .rst_n       (rst_n),
    .own_bank    (1'b1),
    .bank_gate   (all_bank_gate),
    .own_en      (all_bank_en),
    .own_limit   (all_bank_limit),
    .own_next    (all_bank_next),
    .own_early   (all_bank_next_early),
    .own_rule    (all_bank_rule),
    .other_en    (1'b0),
    .other_limit (11'd0),
    .other_next  (10'd0),
    .other_early (1'b0),
    .other_rule  (4'd0),
    .next_stamp  (next_stamp),
    .early       (all_bank_early),
    .rule        (all_bank_entry_rule)
  );

  // ------------------------------------------------------------
  // Check
  // ------------------------------------------------------------

  wire [39:0] check = {{8{refresh_bank}} & bank_select,
                       closing,
                       {8{write}} & bank_select,
                       {8{read}} & bank_select,
                       {8{activate}} & bank_select};
  wire [39:0] hit   = check & entry_early;

  // PREA can be early on several banks, the lowest one is reported
  wire [7:0]  pre_hit      = hit[31:24];
  wire        all_bank_hit = refresh_all & all_bank_early;
  reg  [7:0]  pre_first;
  reg         pre_below;
  integer     pre_index;

  always @(*) begin
    pre_below = 1'b0;
    for (pre_index = 0; pre_index < 8; pre_index = pre_index + 1) begin
      pre_first[pre_index] = pre_hit[pre_index] & !pre_below;
      pre_below            = pre_below | pre_hit[pre_index];
    end
  end

  wire [39:0] pick = {hit[39:32], pre_first, hit[23:0]};
  reg  [3:0]  picked_rule;
  integer     entry_index;

  always @(*) begin
    picked_rule = all_bank_hit ? all_bank_entry_rule : 4'd0;
    for (entry_index = 0; entry_index < 40; entry_index = entry_index + 1) begin
      if (pick[entry_index]) begin
        picked_rule = picked_rule | entry_rule[4*entry_index +: 4];
      end
    end
  end

  // codes 16 to 19 come back from their low four bits
  assign early      = (|hit) | all_bank_hit;
  assign early_rule = {early & ~(picked_rule[3] | picked_rule[2]), picked_rule};

endmodule
