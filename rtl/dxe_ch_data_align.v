// ============================================================
// dxe_ch_data_align.v    Frame capture and beat alignment
// ============================================================

module dxe_ch_data_align (
  input  wire         clk,
  input  wire         scan_mode,

  // captured frames, straight from the partition pins
  input  wire [255:0] frm_data,
  input  wire [31:0]  frm_dbi,
  input  wire         frm_valid,

  // burst taken by the lane
  input  wire         take_known,
  input  wire [3:0]   take_offset,

  // aligned burst, returned beat i in [16i+15:16i]
  output reg  [255:0] lane_data,
  output reg  [31:0]  lane_dbi,
  output reg  [15:0]  lane_beat_valid
);

  // ------------------------------------------------------------
  // Frame register, edge N
  // ------------------------------------------------------------

  reg [255:0]   current_data;
  reg [31:0]    current_dbi;
  reg           current_valid;
  reg [255:16] previous_data;
  reg [31:2]    previous_dbi;
  reg           previous_valid;

  always @(posedge clk) begin
    current_data   <= frm_data;
    current_dbi    <= frm_dbi;
    current_valid  <= frm_valid;
    previous_data  <= current_data[255:16];
    previous_dbi   <= current_dbi[31:2];
    previous_valid <= current_valid;
  end

  // ------------------------------------------------------------
  // Beat alignment, edge N+1
  // ------------------------------------------------------------

  // Returned beat i is beat offset+1+i of the previous and current
  // frame together. A burst never starts at beat 0 of the previous
  // frame, so that beat is not kept.
  wire [495:0] window_data  = {current_data, previous_data};
  wire [61:0]  window_dbi   = {current_dbi, previous_dbi};
  wire [30:0]  window_valid = {{16{current_valid}}, {15{previous_valid}}};

  wire lane_clk;

  dxe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take_known),
    .test_enable (scan_mode),
    .gclk        (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_data       <= window_data[16*take_offset+:256];
    lane_dbi        <= window_dbi[2*take_offset+:32];
    lane_beat_valid <= window_valid[{1'b0, take_offset}+:16];
  end

endmodule
