// ============================================================
// dxe_top_cfg_decode.v    Configuration packet decoder
// ============================================================

module dxe_top_cfg_decode (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        pat_valid,
  input  wire [3:0]  pat_cmd,
  input  wire [3:0]  pat_select,
  input  wire [20:0] pat_field,
  input  wire        hold,
  output reg  [3:0]  cfg_we,
  output reg  [19:0] cfg_addr,
  output reg  [63:0] cfg_data
);

  localparam [3:0] CMD_CFG = 4'd9;

  reg        packet_valid;
  reg [3:0]  packet_select;
  reg [4:0]  packet_addr;
  reg [15:0] packet_data;
  reg        write_valid;
  reg [3:0]  write_select;
  reg [4:0]  write_addr;
  reg [15:0] write_data;

  // ----------------------------------------------------------
  // Edge P: input register beside the channel 0 pins
  // ----------------------------------------------------------

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid  <= 1'b0;
      packet_select <= 4'd0;
      packet_addr   <= 5'd0;
      packet_data   <= 16'd0;
    end else begin
      packet_valid  <= pat_valid & (pat_cmd == CMD_CFG);
      packet_select <= pat_select;
      packet_addr   <= pat_field[20:16];
      packet_data   <= pat_field[15:0];
    end
  end

  // ----------------------------------------------------------
  // Edge P+1: spine centre
  // ----------------------------------------------------------

  // packets are ignored while memory BIST holds the channels
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_select <= 4'd0;
      write_addr   <= 5'd0;
      write_data   <= 16'd0;
    end else begin
      write_valid  <= packet_valid & ~hold;
      write_select <= packet_select;
      write_addr   <= packet_addr;
      write_data   <= packet_data;
    end
  end

  // ----------------------------------------------------------
  // Edge P+2: one register set per partition
  // ----------------------------------------------------------

  // The partitions sample these at P+3. Keep holds one copy beside each
  // partition.
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      (* keep *)
      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          cfg_we[channel]            <= 1'b0;
          cfg_addr[5*channel +: 5]   <= 5'd0;
          cfg_data[16*channel +: 16] <= 16'd0;
        end else begin
          cfg_we[channel]            <= write_valid & write_select[channel];
          cfg_addr[5*channel +: 5]   <= write_addr;
          cfg_data[16*channel +: 16] <= write_data;
        end
      end
    end
  endgenerate

endmodule
