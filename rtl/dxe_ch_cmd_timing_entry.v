// ============================================================
// dxe_ch_cmd_timing_entry.v    One earliest-time entry with its rule
// ============================================================

module dxe_ch_cmd_timing_entry (
  input  wire        clk,
  input  wire        rst_n,

  // constraints of the command in the check stage
  input  wire        own_bank,
  input  wire        bank_gate,
  input  wire        own_en,
  input  wire [10:0] own_limit,
  input  wire [9:0]  own_next,
  input  wire        own_early,
  input  wire [3:0]  own_rule,
  input  wire        other_en,
  input  wire [10:0] other_limit,
  input  wire [9:0]  other_next,
  input  wire        other_early,
  input  wire [3:0]  other_rule,

  // stamp of the command in the sample stage, checked next cycle
  input  wire [2:0]  next_stamp,

  // entry as seen by the command in the check stage
  output reg         early,
  output reg  [3:0]  rule
);

  // Clocks from the start of the check-stage command's cycle.
  reg  [9:0] earliest;
  wire [9:0] aged;

  dxe_ch_cmd_age u_age (
    .limit      ({1'b0, earliest}),
    .limit_next (aged)
  );

  // Both compares run before the bank select, which has a large
  // fanout, so the select is the last gate of the loop.
  wire       own_later   = own_en & (own_limit > {1'b0, earliest});
  wire       other_later = other_en & (other_limit > {1'b0, earliest});
  wire       raise       = bank_gate & (own_bank ? own_later : other_later);
  wire [9:0] raised      = own_bank ? own_next : other_next;

  // keep the later time
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earliest <= 10'd0;
    end else if (raise) begin
      earliest <= raised;
    end else begin
      earliest <= aged;
    end
  end

  // The verdict for the next command is formed beside the update
  // and registered, so the check stage only selects it.
  wire raised_early = own_bank ? own_early : other_early;
  wire aged_early   = (aged[9:3] != 7'd0) | (aged[2:0] > next_stamp);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= 1'b0;
    end else begin
      early <= raise ? raised_early : aged_early;
    end
  end

  // The rule needs no reset, it is read only while earliest is set.
  always @(posedge clk) begin
    if (raise) begin
      rule <= own_bank ? own_rule : other_rule;
    end
  end

endmodule
