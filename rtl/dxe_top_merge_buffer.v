// ============================================================
// dxe_top_merge_buffer.v    Two-record buffer of one channel
// ============================================================

module dxe_top_merge_buffer (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_mode,
  input  wire         push,
  input  wire [125:0] push_word,
  input  wire         pop,
  output wire         occupied,
  output wire [125:0] head_word,
  output wire         overflow
);

  reg         write_slot;
  reg         read_slot;
  reg [1:0]   fill;
  reg [125:0] slot0_word;
  reg [125:0] slot1_word;

  wire slot0_clk;
  wire slot1_clk;

  // A record may enter a full buffer in the cycle that the arbiter takes
  // the head, since a slot frees on that same edge.
  wire full   = fill[1];
  wire accept = push & (~full | pop);

  assign overflow  = push & full & ~pop;
  assign occupied  = |fill;
  assign head_word = read_slot ? slot1_word : slot0_word;

  // ----------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      fill       <= 2'd0;
    end else begin
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ pop;
      fill       <= fill + {1'b0, accept} - {1'b0, pop};
    end
  end

  // ----------------------------------------------------------
  // Slots
  // ----------------------------------------------------------

  dxe_clock_gate u_slot0_gate (
    .clk         (core_clk),
    .enable      (accept & ~write_slot),
    .test_enable (scan_mode),
    .gclk        (slot0_clk)
  );

  dxe_clock_gate u_slot1_gate (
    .clk         (core_clk),
    .enable      (accept & write_slot),
    .test_enable (scan_mode),
    .gclk        (slot1_clk)
  );

  always @(posedge slot0_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_word <= 126'd0;
    end else begin
      slot0_word <= push_word;
    end
  end

  always @(posedge slot1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_word <= 126'd0;
    end else begin
      slot1_word <= push_word;
    end
  end

endmodule
