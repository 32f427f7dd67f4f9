// ============================================================
// dxe_top_log_write.v    Fail log write side, core clock
// ============================================================

module dxe_top_log_write (
  input  wire         core_clk,
  input  wire         rst_n,

  // arbiter
  input  wire         grant_valid,
  input  wire [127:0] grant_word,
  output wire         writable,

  // port A of the four macros
  output reg          log_write,
  output reg  [8:0]   log_addr,
  output reg  [127:0] log_data,

  // pointers
  output reg  [9:0]   write_gray,
  input  wire [9:0]   read_gray,
  output wire [9:0]   occupancy,

  // clear handshakes with the drain side
  output reg          core_clear_req,
  input  wire         core_clear_ack,
  input  wire         host_clear_done,
  output reg          host_clear_ack,

  // memory BIST
  input  wire         bist_stop,
  input  wire         bist_clear,
  output wire         drain_stopped,
  output wire         idle
);

  reg  [9:0] write_pointer;
  reg  [9:0] read_pointer;
  reg        reset_covers_clear;

  wire [9:0] read_gray_sync;
  wire [9:0] read_binary;
  wire       core_ack_sync;
  wire       host_done_sync;
  wire       host_clear_pending;
  wire       core_clear_busy;
  wire       host_clear_busy;
  wire       blocked;
  wire       full;
  wire       accept;

  // ----------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------

  dxe_sync #(.WIDTH(10)) u_read_gray_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  dxe_sync u_core_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (core_clear_ack),
    .q     (core_ack_sync)
  );

  // The drain side sends its request inverted, so that this synchronizer
  // shows a pending request while it comes out of reset.
  dxe_sync u_host_done_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (host_clear_done),
    .q     (host_done_sync)
  );

  assign host_clear_pending = ~host_done_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_gray
      assign read_binary[bit_index] = ^read_gray_sync[9:bit_index];
    end
  endgenerate

  // ----------------------------------------------------------
  // Clear handshakes
  // ----------------------------------------------------------

  // The core reset sets the request to the drain side, and it stays set
  // until the drain side has cleared its pointer and acknowledged. Memory
  // BIST uses the same request to hold the drain stopped. The writer keeps
  // running meanwhile, since the drain side discards every word it has not
  // offered yet.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_clear_req <= 1'b1;
    end else if (core_clear_req) begin
      core_clear_req <= ~(core_ack_sync & ~bist_stop);
    end else begin
      core_clear_req <= bist_stop & ~core_ack_sync;
    end
  end

  // A drain-side reset clears the write pointer here, then acknowledges.
  // Every acknowledge makes the drain side clear its own pointer, so the
  // two pointers restart together even if a reset cuts a handshake short.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_clear_ack <= 1'b1;
    end else begin
      host_clear_ack <= host_clear_pending;
    end
  end

  // A request still pending when the core leaves reset is answered without
  // a clear, since the core reset has emptied the write side already. The
  // writer then runs from the first record after reset.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_covers_clear <= 1'b1;
    end else if (!host_clear_pending) begin
      reset_covers_clear <= 1'b0;
    end
  end

  assign core_clear_busy = core_clear_req | core_ack_sync;
  assign host_clear_busy = (host_clear_pending | host_clear_ack) & ~reset_covers_clear;

  // records that arrive during BIST or a drain-side clear are dropped
  assign blocked       = bist_stop | host_clear_busy;
  assign drain_stopped = core_clear_req & (core_ack_sync | host_clear_pending);

  // ----------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------

  // the pointer difference never exceeds 512, so bit 9 alone marks full
  assign occupancy = write_pointer - read_pointer;
  assign full      = occupancy[9];
  assign writable  = ~blocked & ~full;
  assign accept    = grant_valid & writable;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else if ((host_clear_pending & ~reset_covers_clear) | bist_clear) begin
      write_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer + {9'd0, accept};
    end
  end

  // The Gray copy lags the pointer by one edge, the edge at which the
  // macro takes the word, so the drain side never sees a word before it
  // is written.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray <= 10'd0;
    end else begin
      write_gray <= write_pointer ^ {1'b0, write_pointer[9:1]};
    end
  end

  // While a core-side clear is pending, the drain side's pointer is stale
  // but will be zero before it reads again, so zero is used here.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
    end else if (core_clear_busy) begin
      read_pointer <= 10'd0;
    end else begin
      read_pointer <= read_binary;
    end
  end

  // ----------------------------------------------------------
  // Log word register
  // ----------------------------------------------------------

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write <= 1'b0;
      log_addr  <= 9'd0;
      log_data  <= 128'd0;
    end else begin
      log_write <= accept;
      log_addr  <= write_pointer[8:0];
      log_data  <= grant_word;
    end
  end

  assign idle = ~log_write;

endmodule
