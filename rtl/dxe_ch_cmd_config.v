// ============================================================
// dxe_ch_cmd_config.v    Channel configuration registers
// ============================================================

module dxe_ch_cmd_config #(
  parameter ARRIVAL_MIN = 32,
  parameter ARRIVAL_MAX = 64
) (
  input  wire        clk,
  input  wire        rst_n,

  // memory BIST hold, registered at the partition's input
  input  wire        hold,

  // register write bus
  input  wire        cfg_we,
  input  wire [4:0]  cfg_addr,
  input  wire [15:0] cfg_data,

  // timing parameters, device clocks
  output reg  [9:0]  t_rcd,
  output reg  [9:0]  t_rp,
  output reg  [9:0]  t_rpab,
  output reg  [9:0]  t_ras,
  output reg  [9:0]  t_rrd,
  output reg  [9:0]  t_faw,
  output reg  [9:0]  t_ccd,
  output reg  [9:0]  t_rtw,
  output reg  [9:0]  t_wtr,
  output reg  [9:0]  t_rtp,
  output reg  [9:0]  t_wr,
  output reg  [9:0]  t_rfcab,
  output reg  [9:0]  t_rfcpb,
  output reg  [9:0]  t_pbr2pbr,

  // read arrival and refresh
  output reg  [5:0]  t_rl,
  output reg  [3:0]  t_dqsck,
  output reg  [15:0] ref_limit,

  // control and compare mask
  output wire        dbi_en,
  output wire        stop_en,
  output wire        bl_otf,
  output wire        bl_fixed32,
  output reg  [15:0] dq_mask,

  // refused write
  output reg         refused_valid,
  output reg  [4:0]  refused_addr
);

  // ------------------------------------------------------------
  // Register addresses
  // ------------------------------------------------------------

  localparam [4:0] ADDR_T_RCD     = 5'h00;
  localparam [4:0] ADDR_T_RP      = 5'h01;
  localparam [4:0] ADDR_T_RPAB    = 5'h02;
  localparam [4:0] ADDR_T_RAS     = 5'h03;
  localparam [4:0] ADDR_T_RRD     = 5'h04;
  localparam [4:0] ADDR_T_FAW     = 5'h05;
  localparam [4:0] ADDR_T_CCD     = 5'h06;
  localparam [4:0] ADDR_T_RTW     = 5'h07;
  localparam [4:0] ADDR_T_WTR     = 5'h08;
  localparam [4:0] ADDR_T_RTP     = 5'h09;
  localparam [4:0] ADDR_T_WR      = 5'h0a;
  localparam [4:0] ADDR_T_RFCAB   = 5'h0b;
  localparam [4:0] ADDR_T_RFCPB   = 5'h0c;
  localparam [4:0] ADDR_T_PBR2PBR = 5'h0d;
  localparam [4:0] ADDR_T_RL      = 5'h0e;
  localparam [4:0] ADDR_T_DQSCK   = 5'h0f;
  localparam [4:0] ADDR_REF_LIMIT = 5'h10;
  localparam [4:0] ADDR_CONTROL   = 5'h11;
  localparam [4:0] ADDR_DQ_MASK   = 5'h12;

  // first-beat range that the arrival queue covers, stamp 0 to 7
  localparam integer SPAN_MIN = ARRIVAL_MIN;
  localparam integer SPAN_MAX = ARRIVAL_MAX - 14;

  // ------------------------------------------------------------
  // Write bus register
  // ------------------------------------------------------------

  reg        write_valid;
  reg [4:0]  write_addr;
  reg [15:0] write_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_we;
    end
  end

  always @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // ------------------------------------------------------------
  // Arrival range check
  // ------------------------------------------------------------

  wire        write_rl    = write_addr == ADDR_T_RL;
  wire        write_dqsck = write_addr == ADDR_T_DQSCK;
  wire [5:0]  next_rl     = write_rl ? write_data[5:0] : t_rl;
  wire [3:0]  next_dqsck  = write_dqsck ? write_data[3:0] : t_dqsck;
  wire [7:0]  next_span   = {1'b0, next_rl, 1'b0} + {4'd0, next_dqsck};
  wire [31:0] span_value  = {24'd0, next_span};
  wire        span_bad    = (span_value < SPAN_MIN) | (span_value > SPAN_MAX);
  wire        refuse      = write_valid & (write_rl | write_dqsck) & span_bad;

  // A refused write gives its record unless it was sampled while BIST
  // holds the channel; the record stage does not gate it again.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_valid <= 1'b0;
    end else begin
      refused_valid <= refuse & !hold;
    end
  end

  always @(posedge clk) begin
    refused_addr <= write_addr;
  end

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  reg [3:0] control;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_rcd     <= 10'd17;
      t_rp      <= 10'd17;
      t_rpab    <= 10'd20;
      t_ras     <= 10'd40;
      t_rrd     <= 10'd10;
      t_faw     <= 10'd38;
      t_ccd     <= 10'd0;
      t_rtw     <= 10'd18;
      t_wtr     <= 10'd21;
      t_rtp     <= 10'd0;
      t_wr      <= 10'd28;
      t_rfcab   <= 10'd262;
      t_rfcpb   <= 10'd131;
      t_pbr2pbr <= 10'd84;
      t_rl      <= 6'd22;
      t_dqsck   <= 4'd0;
      ref_limit <= 16'd4100;
      control   <= 4'h7;
      dq_mask   <= 16'h0000;
    end else if (write_valid && !refuse) begin
      case (write_addr)
        ADDR_T_RCD     : t_rcd     <= write_data[9:0];
        ADDR_T_RP      : t_rp      <= write_data[9:0];
        ADDR_T_RPAB    : t_rpab    <= write_data[9:0];
        ADDR_T_RAS     : t_ras     <= write_data[9:0];
        ADDR_T_RRD     : t_rrd     <= write_data[9:0];
        ADDR_T_FAW     : t_faw     <= write_data[9:0];
        ADDR_T_CCD     : t_ccd     <= write_data[9:0];
        ADDR_T_RTW     : t_rtw     <= write_data[9:0];
        ADDR_T_WTR     : t_wtr     <= write_data[9:0];
        ADDR_T_RTP     : t_rtp     <= write_data[9:0];
        ADDR_T_WR      : t_wr      <= write_data[9:0];
        ADDR_T_RFCAB   : t_rfcab   <= write_data[9:0];
        ADDR_T_RFCPB   : t_rfcpb   <= write_data[9:0];
        ADDR_T_PBR2PBR : t_pbr2pbr <= write_data[9:0];
        ADDR_T_RL      : t_rl      <= write_data[5:0];
        ADDR_T_DQSCK   : t_dqsck   <= write_data[3:0];
        ADDR_REF_LIMIT : ref_limit <= write_data;
        ADDR_CONTROL   : control   <= write_data[3:0];
        ADDR_DQ_MASK   : dq_mask   <= write_data;
        default        : ;
      endcase
    end
  end

  assign dbi_en     = control[0];
  assign stop_en    = control[1];
  assign bl_otf     = control[2];
  assign bl_fixed32 = control[3];

endmodule
