// ============================================================
// dxe_ch_data_arrival_queue.v    Expected bursts of reads in flight
// ============================================================

module dxe_ch_data_arrival_queue #(
  parameter DEPTH = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_mode,
  input  wire         hold,

  // column command
  input  wire         col_valid,
  input  wire         col_second,
  input  wire         col_write,
  input  wire         col_bl32,
  input  wire [2:0]   col_bank,
  input  wire [16:0]  col_row,
  input  wire [1:0]   col_wrap,
  input  wire [7:0]   col_arrival,
  input  wire         col_dbi_en,
  input  wire [15:0]  col_dq_mask,

  // shadow read
  input  wire [5:0]   access_burst,
  input  wire         read_unknown,
  input  wire [255:0] read_data,

  // frame lane
  output wire         take_known,
  output wire [3:0]   take_offset,

  // burst under compare
  output reg          compare_valid,
  output wire [255:0] expect_data,
  output wire [1:0]   expect_wrap,
  output wire         expect_dbi_en,
  output wire [15:0]  expect_dq_mask,
  output wire [2:0]   expect_bank,
  output wire [16:0]  expect_row,
  output wire [5:0]   expect_burst,
  output wire         expect_half,
  output wire         expect_bl32,

  // a read found the queue full
  output wire         overflow
);

  // ------------------------------------------------------------
  // Item fields
  // ------------------------------------------------------------

  // lane part {due, offset, unknown} and record part {wrap, dbi_en,
  // dq_mask, bank, row, burst, half, bl32}
  localparam LANE_BITS   = 9;
  localparam RECORD_BITS = 47;

  // ------------------------------------------------------------
  // Frame counter and due frame
  // ------------------------------------------------------------

  // Items keep the number of the frame edge that holds their last
  // beat, modulo 16. The lane takes bursts in read order, at most
  // six edges before or after that frame, so a gap with bit 3 set
  // means the burst is late.
  reg  [3:0] frame_count;
  wire [7:0] arrival_end = col_arrival + 8'd15;
  wire [3:0] due_frame   = frame_count + arrival_end[7:4] - 4'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 4'd0;
    end else begin
      frame_count <= frame_count + 4'd1;
    end
  end

  // ------------------------------------------------------------
  // Read stage, shadow access in progress
  // ------------------------------------------------------------

  wire read = (col_valid | col_second) & !col_write;
  wire read_clk;

  reg         read_valid;
  reg  [3:0]  read_due;
  reg  [3:0]  read_offset;
  reg  [1:0]  read_wrap;
  reg         read_dbi_en;
  reg  [15:0] read_dq_mask;
  reg  [2:0]  read_bank;
  reg  [16:0] read_row;
  reg  [5:0]  read_burst;
  reg         read_half;
  reg         read_bl32;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read & !hold;
    end
  end

  dxe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_mode),
    .gclk        (read_clk)
  );

  always @(posedge read_clk) begin
    read_due     <= due_frame;
    read_offset  <= arrival_end[3:0];
    read_wrap    <= col_wrap;
    read_dbi_en  <= col_dbi_en;
    read_dq_mask <= col_dq_mask;
    read_bank    <= col_bank;
    read_row     <= col_row;
    read_burst   <= access_burst;
    read_half    <= col_second;
    read_bl32    <= col_bl32;
  end

  wire [LANE_BITS-1:0]   read_lane   = {read_due, read_offset, read_unknown};
  wire [RECORD_BITS-1:0] read_record = {read_wrap,
                                        read_dbi_en,
                                        read_dq_mask,
                                        read_bank,
                                        read_row,
                                        read_burst,
                                        read_half,
                                        read_bl32};

  // ------------------------------------------------------------
  // Data stage, shadow data registered
  // ------------------------------------------------------------

  wire                   data_clk;
  reg                    data_valid;
  reg  [LANE_BITS-1:0]   data_lane;
  reg  [RECORD_BITS-1:0] data_record;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid & !hold;
    end
  end

  dxe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_mode),
    .gclk        (data_clk)
  );

  always @(posedge data_clk) begin
    data_lane   <= read_lane;
    data_record <= read_record;
  end

  // ------------------------------------------------------------
  // Queue entries
  // ------------------------------------------------------------

  reg  [DEPTH-1:0] busy;
  reg  [DEPTH-1:0] head_sel;
  reg  [DEPTH-1:0] tail_sel;
  reg              lane_busy;

  wire [DEPTH-1:0] head_next = {head_sel[DEPTH-2:0], head_sel[DEPTH-1]};
  wire [DEPTH-1:0] tail_next = {tail_sel[DEPTH-2:0], tail_sel[DEPTH-1]};
  wire             queue_any = |(busy & head_sel);
  wire             queue_two = |(busy & head_next);
  wire             tail_busy = |(busy & tail_sel);

  // The burst under compare is the oldest item, the queue head or
  // the data stage. It leaves at the end of its compare cycle, and
  // its entry can take a new item at the same edge.
  wire free_head   = lane_busy & queue_any;
  wire data_taken  = lane_busy & !queue_any;
  wire data_store  = data_valid & !data_taken;
  wire write_ok    = !tail_busy | free_head;
  wire write_entry = data_store & write_ok & !hold;

  assign overflow = data_store & !write_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= {DEPTH{1'b0}};
      head_sel <= {{(DEPTH-1){1'b0}}, 1'b1};
      tail_sel <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (hold) begin
      busy     <= {DEPTH{1'b0}};
      head_sel <= {{(DEPTH-1){1'b0}}, 1'b1};
      tail_sel <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      busy <= (busy & ~({DEPTH{free_head}} & head_sel)) | ({DEPTH{write_entry}} & tail_sel);
      if (free_head) begin
        head_sel <= head_next;
      end
      if (write_entry) begin
        tail_sel <= tail_next;
      end
    end
  end

  // entry registers, written once per item
  wire [LANE_BITS-1:0]   entry_lane   [0:DEPTH-1];
  wire [RECORD_BITS-1:0] entry_record [0:DEPTH-1];
  wire [255:0]           entry_data   [0:DEPTH-1];

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire                  entry_clk;
      reg [LANE_BITS-1:0]   lane;
      reg [RECORD_BITS-1:0] record;
      reg [255:0]           data;

      dxe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_entry & tail_sel[e]),
        .test_enable (scan_mode),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        lane   <= data_lane;
        record <= data_record;
        data   <= read_data;
      end

      assign entry_lane[e]   = lane;
      assign entry_record[e] = record;
      assign entry_data[e]   = data;
    end
  endgenerate

  // head and next-to-head
  reg [LANE_BITS-1:0]   head_lane;
  reg [RECORD_BITS-1:0] head_record;
  reg [255:0]           head_data;
  reg [LANE_BITS-1:0]   next_lane;
  integer               i;

  always @(*) begin
    head_lane   = {LANE_BITS{1'b0}};
    head_record = {RECORD_BITS{1'b0}};
    head_data   = 256'd0;
    next_lane   = {LANE_BITS{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_lane   = head_lane | ({LANE_BITS{head_sel[i]}} & entry_lane[i]);
      head_record = head_record | ({RECORD_BITS{head_sel[i]}} & entry_record[i]);
      head_data   = head_data | ({256{head_sel[i]}} & entry_data[i]);
      next_lane   = next_lane | ({LANE_BITS{head_next[i]}} & entry_lane[i]);
    end
  end

  // ------------------------------------------------------------
  // Lane scheduling
  // ------------------------------------------------------------

  // Look at the oldest item that the lane has not taken yet. While
  // a burst is under compare that is the second oldest.
  wire pick_head = !lane_busy & queue_any;
  wire pick_next = lane_busy & queue_any & queue_two;
  wire pick_data = data_valid & (lane_busy ? (queue_any & !queue_two) : !queue_any);
  wire pick_read = read_valid & (lane_busy ? (!queue_any | (!queue_two & !data_valid))
                                           : (!queue_any & !data_valid));

  wire [LANE_BITS-1:0] pick_lane = ({LANE_BITS{pick_head}} & head_lane)
                                 | ({LANE_BITS{pick_next}} & next_lane)
                                 | ({LANE_BITS{pick_data}} & data_lane)
                                 | ({LANE_BITS{pick_read}} & read_lane);

  wire       pick_any = pick_head | pick_next | pick_data | pick_read;
  wire [3:0] due_gap  = pick_lane[8:5] - frame_count;
  wire       due_now  = (due_gap == 4'd0) | due_gap[3];

  wire take = pick_any & due_now & !hold;

  assign take_known  = take & !pick_lane[0];
  assign take_offset = pick_lane[4:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy     <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      lane_busy     <= take;
      compare_valid <= take_known;
    end
  end

  // ------------------------------------------------------------
  // Burst under compare
  // ------------------------------------------------------------

  wire [RECORD_BITS-1:0] expect_record = queue_any ? head_record : data_record;

  assign expect_data    = queue_any ? head_data : read_data;
  assign expect_wrap    = expect_record[46:45];
  assign expect_dbi_en  = expect_record[44];
  assign expect_dq_mask = expect_record[43:28];
  assign expect_bank    = expect_record[27:25];
  assign expect_row     = expect_record[24:8];
  assign expect_burst   = expect_record[7:2];
  assign expect_half    = expect_record[1];
  assign expect_bl32    = expect_record[0];

endmodule
