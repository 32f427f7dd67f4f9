// ============================================================
// dxe_ch_data_fail_record.v    Fail record and stop request
// ============================================================

module dxe_ch_data_fail_record (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hold,
  input  wire         stop_en,

  // compare result
  input  wire         compared,
  input  wire         miscompare,
  input  wire [15:0]  mc_beats,
  input  wire [15:0]  mc_dq,
  input  wire [1:0]   mc_dbi,
  input  wire         mc_nodata,
  input  wire [2:0]   mc_bank,
  input  wire [16:0]  mc_row,
  input  wire [5:0]   mc_burst,
  input  wire         mc_half,
  input  wire         mc_bl32,

  // command side events
  input  wire         ill_valid,
  input  wire [3:0]   ill_op,
  input  wire [2:0]   ill_bank,
  input  wire [4:0]   ill_rule,
  input  wire [2:0]   ill_stamp,
  input  wire [5:0]   ill_burst,
  input  wire         overdue_valid,
  input  wire [2:0]   overdue_bank,
  input  wire         refused_valid,
  input  wire [4:0]   refused_addr,

  // arrival queue event
  input  wire         overflow,

  // partition outputs
  output reg          fail_valid,
  output reg  [93:0]  fail_record,
  output reg  [15:0]  fail_dq,
  output reg          fail_compared,
  output reg          sof_fail
);

  // ------------------------------------------------------------
  // Events of the cycle
  // ------------------------------------------------------------

  // Each event is decided once, where it is taken: a command and an
  // overdue report at the command path's accept, a refused write at the
  // register bus, a compare at the arrival queue's take, all with the
  // hold of that cycle. An event taken before the hold rose gives its
  // record here whatever the hold is now. An overflow is decided in
  // this cycle.
  wire ev_miscompare = miscompare;
  wire ev_illegal    = ill_valid;
  wire ev_overflow   = overflow & !hold;
  wire ev_refused    = refused_valid;
  wire ev_overdue    = overdue_valid;
  wire ev_any        = ev_miscompare | ev_illegal | ev_overflow | ev_refused | ev_overdue;

  // the bank field serves an overdue refresh when no command is flagged
  wire [2:0] il_bank = ev_illegal ? ill_bank : ({3{ev_overdue}} & overdue_bank);

  wire [93:0] record = {{5{ev_refused}} & refused_addr,
                        {6{ev_illegal}} & ill_burst,
                        {3{ev_illegal}} & ill_stamp,
                        {5{ev_illegal}} & ill_rule,
                        il_bank,
                        {4{ev_illegal}} & ill_op,
                        ev_miscompare & mc_nodata,
                        {2{ev_miscompare}} & mc_dbi,
                        {16{ev_miscompare}} & mc_dq,
                        {16{ev_miscompare}} & mc_beats,
                        ev_miscompare & mc_bl32,
                        ev_miscompare & mc_half,
                        {6{ev_miscompare}} & mc_burst,
                        {17{ev_miscompare}} & mc_row,
                        {3{ev_miscompare}} & mc_bank,
                        ev_overdue,
                        ev_refused,
                        ev_overflow,
                        ev_illegal,
                        ev_miscompare};

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid    <= 1'b0;
      fail_record   <= 94'd0;
      fail_dq       <= 16'd0;
      fail_compared <= 1'b0;
      sof_fail      <= 1'b0;
    end else begin
      fail_valid    <= ev_any;
      fail_record   <= record;
      fail_dq       <= {16{ev_miscompare}} & mc_dq;
      fail_compared <= compared;
      sof_fail      <= ev_any & stop_en;
    end
  end

endmodule
