// ============================================================
// dxe_ch_cmd_bank_state.v    Open banks and their rows
// ============================================================

module dxe_ch_cmd_bank_state (
  input  wire        clk,
  input  wire        rst_n,

  // command in the check stage, legal or not
  input  wire        activate,
  input  wire        precharge,
  input  wire        precharge_all,
  input  wire [2:0]  bank,
  input  wire [7:0]  bank_select,
  input  wire [16:0] row,

  // bank of the command in the sample stage
  input  wire [7:0]  next_bank_select,

  // state before the check-stage command
  output reg  [7:0]  bank_open,
  output reg         selected_open,
  output reg         any_open,
  output wire [16:0] open_row
);

  reg  [16:0] bank_row [0:7];

  wire [7:0]  next_open = activate      ? bank_open | bank_select  :
                          precharge     ? bank_open & ~bank_select :
                          precharge_all ? 8'd0                     :
                                          bank_open;

  // The state seen by the next command is formed one cycle early
  // to keep it off the verdict path.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open     <= 8'd0;
      selected_open <= 1'b0;
      any_open      <= 1'b0;
    end else begin
      bank_open     <= next_open;
      selected_open <= |(next_open & next_bank_select);
      any_open      <= |next_open;
    end
  end

  integer bank_index;

  always @(posedge clk) begin
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
      if (activate && bank_select[bank_index]) begin
        bank_row[bank_index] <= row;
      end
    end
  end

  assign open_row = bank_row[bank];

endmodule
