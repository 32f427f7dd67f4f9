// ============================================================
// sram_1p_512x64_stuck_cells.v    512x64 model with BIST stuck cells
// ============================================================

// Behaves as the kit's model until a run carries +sram_faults. Then the
// SRAMs of STUCK_SET read 1 on one bit of address 511 in the first BIST
// session, and the others read 0 on one bit of address 0 in the second.
// A session starts at a rising edge of A_BIST_EN, and the SRAM number
// (4*K + M, as in BIST_STATUS) comes from the instance path.

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam [19:0] STUCK_SET = 20'h56969;

  // ------------------------------------------------------------
  // Port selection and array
  // ------------------------------------------------------------

  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  reg  [63:0] memory [0:511];
  reg  [63:0] read_data;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) read_data <= merged;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // ------------------------------------------------------------
  // Stuck cells
  // ------------------------------------------------------------

  integer    index;
  integer    session;
  integer    bist_accesses;
  integer    session_start;
  reg        armed;
  reg        bist_read;
  reg [8:0]  bist_address;
  reg [63:0] cell_bit;

  initial begin
    armed         = $test$plusargs("sram_faults");
    index         = -1;
    session       = 0;
    cell_bit      = 64'd0;
    bist_accesses = 0;
    session_start = -64;
    for (integer k = 0; k < 4; k++)
      for (integer m = 0; m < 4; m++)
        if (contains($sformatf("%m"), $sformatf("u_ch%0d", k)) &&
            contains($sformatf("%m"), $sformatf("g_quarter[%0d]", m)))
          index = 4 * k + m;
    if (armed && index < 0) $fatal(1, "%m: no SRAM number in the instance path");
    if (index >= 0) cell_bit = 64'h1 << ((5 * index + 3) % 64);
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

  always @(posedge clock) begin
    if (enable && read) begin
      bist_read    <= A_BIST_EN;
      bist_address <= address;
    end
  end

  wire high_cell = armed && session == 1 && STUCK_SET[index] && bist_read && bist_address == 9'd511;
  wire low_cell  = armed && session == 2 && !STUCK_SET[index] && bist_read && bist_address == 9'd0;

  assign A_DOUT = high_cell ? (read_data | cell_bit) :
                  low_cell  ? (read_data & ~cell_bit) : read_data;

endmodule
