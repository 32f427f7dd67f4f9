// ============================================================
// sram_2p_512x32_stuck_cells.v    512x32 model with BIST stuck cells
// ============================================================

// Behaves as the kit's model until a run carries +sram_faults. Then the
// SRAMs of STUCK_SET read 1 on one bit of address 511 through port B in
// the first BIST session, and the others read 0 on one bit of address 0
// in the second. Log SRAM J is SRAM 16 + J of BIST_STATUS.

`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam [19:0] STUCK_SET = 20'h56969;

  reg [31:0] memory [0:511];

  // ------------------------------------------------------------
  // Port A
  // ------------------------------------------------------------

  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire [31:0] a_merged  = (memory[a_address] & ~a_mask) | (a_data & a_mask);
  reg  [31:0] a_read_data;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= a_merged;
      if (a_read) a_read_data <= a_merged;
    end else if (a_enable && a_read) begin
      a_read_data <= memory[a_address];
    end
  end

  assign A_DOUT = a_read_data;

  // ------------------------------------------------------------
  // Port B
  // ------------------------------------------------------------

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;
  wire [31:0] b_merged  = (memory[b_address] & ~b_mask) | (b_data & b_mask);
  reg  [31:0] b_read_data;

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= b_merged;
      if (b_read) b_read_data <= b_merged;
    end else if (b_enable && b_read) begin
      b_read_data <= memory[b_address];
    end
  end

  // ------------------------------------------------------------
  // Stuck cells, port B
  // ------------------------------------------------------------

  integer    index;
  integer    session;
  integer    bist_accesses;
  integer    session_start;
  reg        armed;
  reg        bist_read;
  reg [8:0]  bist_address;
  reg [31:0] cell_bit;

  initial begin
    armed         = $test$plusargs("sram_faults");
    index         = -1;
    session       = 0;
    cell_bit      = 32'd0;
    bist_accesses = 0;
    session_start = -64;
    for (integer j = 0; j < 4; j++)
      if (contains($sformatf("%m"), $sformatf("u_log%0d", j))) index = 16 + j;
    if (armed && index < 0) $fatal(1, "%m: no SRAM number in the instance path");
    if (index >= 0) cell_bit = 32'h1 << ((5 * index + 3) % 32);
  end

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // An enable that ends within 64 BIST accesses, such as one from a random
  // start that reset cuts short, opens no session of its own.
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN && A_BIST_MEN) bist_accesses <= bist_accesses + 1;
  end

  always @(posedge A_BIST_EN) begin
    if (bist_accesses - session_start >= 64) session = session + 1;
    session_start = bist_accesses;
  end

  always @(posedge b_clock) begin
    if (b_enable && b_read) begin
      bist_read    <= B_BIST_EN;
      bist_address <= b_address;
    end
  end

  wire high_cell = armed && session == 1 && STUCK_SET[index] && bist_read && bist_address == 9'd511;
  wire low_cell  = armed && session == 2 && !STUCK_SET[index] && bist_read && bist_address == 9'd0;

  assign B_DOUT = high_cell ? (b_read_data | cell_bit) :
                  low_cell  ? (b_read_data & ~cell_bit) : b_read_data;

endmodule
