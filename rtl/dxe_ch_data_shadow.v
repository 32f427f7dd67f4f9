// ============================================================
// dxe_ch_data_shadow.v    Open-row shadow with burst valid bits
// ============================================================

module dxe_ch_data_shadow (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_mode,
  input  wire         hold,

  // column command
  input  wire         col_valid,
  input  wire         col_second,
  input  wire         col_write,
  input  wire         col_masked,
  input  wire [2:0]   col_bank,
  input  wire [5:0]   col_burst,
  input  wire [255:0] col_wdata,
  input  wire [31:0]  col_wmask,

  // activate
  input  wire         act_valid,
  input  wire [2:0]   act_bank,

  // macro BIST ports
  input  wire         bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [8:0]   bist_addr,
  input  wire [255:0] bist_din,
  input  wire         bist_read,

  // read results
  output wire [5:0]   access_burst,
  output reg          read_unknown,
  output reg  [255:0] read_data
);

  // ------------------------------------------------------------
  // Port access
  // ------------------------------------------------------------

  // The second cycle of a BL32 access takes the other half of
  // the burst pair.
  wire       access      = col_valid | col_second;
  wire       write       = access & col_write;
  wire       read        = access & !col_write;
  wire       full_write  = write & !col_masked;
  wire [8:0] access_addr = {col_bank, access_burst};

  assign access_burst = {col_burst[5:1], col_burst[0] ^ col_second};

  // SRAM bit mask, 1 = written
  wire [255:0] bit_mask;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_byte
      assign bit_mask[8*k+7:8*k] = {8{!(col_masked & col_wmask[k])}};
    end
  endgenerate

  // ------------------------------------------------------------
  // Macros, one per 64-bit quarter of the burst
  // ------------------------------------------------------------

  wire [255:0] macro_dout;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      dxe_sram_shadow u_sram (
        .clk       (clk),
        .men       (access),
        .wen       (write),
        .ren       (read),
        .addr      (access_addr),
        .din       (col_wdata[64*q+63:64*q]),
        .bm        (bit_mask[64*q+63:64*q]),
        .dout      (macro_dout[64*q+63:64*q]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[64*q+63:64*q]),
        .bist_bm   ({64{1'b1}})
      );
    end
  endgenerate

  // ------------------------------------------------------------
  // Read data register
  // ------------------------------------------------------------

  // The macro access takes most of the cycle, so its output is
  // registered beside the macros before any logic sees it.
  reg  capture;
  wire capture_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read | bist_read;
    end
  end

  dxe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // ------------------------------------------------------------
  // Burst valid bits
  // ------------------------------------------------------------

  wire [511:0] burst_valid;
  wire [63:0]  burst_select = 64'd1 << access_burst;

  // An ACT in the cycle after a BL32 write is the later command,
  // so its clear wins over the set of the second half.
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam [2:0] BANK = b;

      wire       clear_bank = hold | (act_valid & (act_bank == BANK));
      wire       set_bank   = full_write & (col_bank == BANK);
      wire       bank_clk;
      reg [63:0] bank_valid;

      dxe_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (clear_bank | set_bank),
        .test_enable (scan_mode),
        .gclk        (bank_clk)
      );

      always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_valid <= 64'd0;
        end else if (clear_bank) begin
          bank_valid <= 64'd0;
        end else begin
          bank_valid <= bank_valid | burst_select;
        end
      end

      assign burst_valid[64*b+63:64*b] = bank_valid;
    end
  endgenerate

  // lookup for the read, before this cycle's update
  always @(posedge clk) begin
    read_unknown <= !burst_valid[access_addr];
  end

endmodule
