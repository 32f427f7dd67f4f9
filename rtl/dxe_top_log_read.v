// ============================================================
// dxe_top_log_read.v    Fail log drain side, host clock
// ============================================================

module dxe_top_log_read (
  input  wire         host_clk,
  input  wire         rst_n,
  input  wire         scan_mode,

  // pointers
  input  wire [9:0]   write_gray,
  output reg  [9:0]   read_gray,

  // clear handshakes with the write side
  input  wire         core_clear_req,
  output reg          core_clear_ack,
  output reg          host_clear_done,
  input  wire         host_clear_ack,

  // port B of the four macros
  output wire         read_enable,
  output wire [8:0]   read_addr,
  input  wire [127:0] read_data,

  // drain port
  output reg          drain_valid,
  output reg  [127:0] drain_data,
  input  wire         drain_ready
);

  reg  [9:0]   read_pointer;
  reg  [9:0]   write_pointer;
  reg          fetch_valid;
  reg          parked_valid;
  reg          skid_valid;
  reg  [127:0] skid_data;

  wire [9:0]   write_gray_sync;
  wire [9:0]   write_binary;
  wire [9:0]   read_pointer_next;
  wire         core_req_sync;
  wire         host_ack_sync;
  wire         blocked;
  wire [1:0]   held;
  wire         take;
  wire         out_free;
  wire         can_issue;
  wire         out_load;
  wire         skid_load;
  wire         captured;
  wire         out_clk;
  wire         skid_clk;

  // ----------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------

  dxe_sync #(.WIDTH(10)) u_write_gray_sync (
    .clk   (host_clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  dxe_sync u_core_req_sync (
    .clk   (host_clk),
    .rst_n (rst_n),
    .d     (core_clear_req),
    .q     (core_req_sync)
  );

  dxe_sync u_host_ack_sync (
    .clk   (host_clk),
    .rst_n (rst_n),
    .d     (host_clear_ack),
    .q     (host_ack_sync)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_gray
      assign write_binary[bit_index] = ^write_gray_sync[9:bit_index];
    end
  endgenerate

  // ----------------------------------------------------------
  // Clear handshakes
  // ----------------------------------------------------------

  // a core-side request clears the read pointer and flushes the drain
  always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clear_ack <= 1'b0;
    end else begin
      core_clear_ack <= core_req_sync;
    end
  end

  // The host reset raises the request to the write side, sent inverted as
  // done, which rises once the write side has acknowledged.
  always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_clear_done <= 1'b0;
    end else begin
      host_clear_done <= host_clear_done | host_ack_sync;
    end
  end

  assign blocked = core_req_sync | core_clear_ack | ~host_clear_done | host_ack_sync;

  // ----------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------

  // cleared on a core-side request and on every write-side acknowledge
  assign read_pointer_next = (core_req_sync | host_ack_sync) ? 10'd0 :
                             read_pointer + {9'd0, read_enable};

  always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 10'd0;
      read_gray     <= 10'd0;
      write_pointer <= 10'd0;
    end else begin
      read_pointer  <= read_pointer_next;
      read_gray     <= read_pointer_next ^ {1'b0, read_pointer_next[9:1]};
      write_pointer <= write_binary;
    end
  end

  // ----------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------

  // A read sampled at edge E is in the fetch stage until E+1 and in the
  // macro's output register from E+1. That register keeps its word while
  // no further read is sampled, so it parks a word when the drain stalls.
  // The drain register, one skid register and the parked word give three
  // credits, enough for one word per cycle.
  assign take      = drain_valid & drain_ready;
  assign out_free  = ~drain_valid | take;
  assign held      = {1'b0, drain_valid} + {1'b0, skid_valid} +
                     {1'b0, fetch_valid} + {1'b0, parked_valid};
  assign can_issue = (held != 2'd3) | take;

  assign read_enable = ~blocked & (read_pointer != write_pointer) & can_issue;
  assign read_addr   = read_pointer[8:0];

  assign out_load  = out_free & (skid_valid | parked_valid);
  assign skid_load = parked_valid & (skid_valid == out_free);
  assign captured  = parked_valid & (out_free | ~skid_valid);

  always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      parked_valid <= 1'b0;
      skid_valid   <= 1'b0;
      drain_valid  <= 1'b0;
    end else if (blocked) begin
      fetch_valid  <= 1'b0;
      parked_valid <= 1'b0;
      skid_valid   <= 1'b0;
      drain_valid  <= 1'b0;
    end else begin
      fetch_valid  <= read_enable;
      parked_valid <= fetch_valid | (parked_valid & ~captured);
      skid_valid   <= (skid_valid & ~out_free) | skid_load;
      drain_valid  <= ~out_free | skid_valid | parked_valid;
    end
  end

  // ----------------------------------------------------------
  // Drain and skid data
  // ----------------------------------------------------------

  dxe_clock_gate u_out_gate (
    .clk         (host_clk),
    .enable      (out_load),
    .test_enable (scan_mode),
    .gclk        (out_clk)
  );

  dxe_clock_gate u_skid_gate (
    .clk         (host_clk),
    .enable      (skid_load),
    .test_enable (scan_mode),
    .gclk        (skid_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_data <= 128'd0;
    end else begin
      drain_data <= skid_valid ? skid_data : read_data;
    end
  end

  always @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 128'd0;
    end else begin
      skid_data <= read_data;
    end
  end

endmodule
