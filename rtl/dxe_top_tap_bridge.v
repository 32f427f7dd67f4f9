// ============================================================
// dxe_top_tap_bridge.v    Core side of the TAP handshakes
// ============================================================

module dxe_top_tap_bridge (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_mode,

  // from the TAP, toggles and held data
  input  wire         snap_req,
  input  wire [3:0]   snap_ir,
  input  wire [5:0]   snap_line,
  input  wire         bist_run_req,
  input  wire         clear_req,
  output reg          snap_ack,
  output reg  [127:0] snapshot,

  // core commands
  output reg          bist_start,
  output reg          fmap_clear,

  // snapshot sources
  output reg  [5:0]   fmap_line,
  input  wire [16:0]  fmap_value,
  input  wire [22:0]  bist_status,
  input  wire [63:0]  drop_count,
  input  wire [9:0]   occupancy,
  input  wire [127:0] compared
);

  localparam [3:0] IR_BIST_STATUS = 4'h3;
  localparam [3:0] IR_FMAP_READ   = 4'h5;
  localparam [3:0] IR_STATUS      = 4'h6;
  localparam [3:0] IR_COMPARED    = 4'h8;

  reg  [2:0]   request_seen;
  reg          snap_pending;
  reg          snap_load;
  reg  [3:0]   snap_select;
  reg  [16:0]  fmap_selected;
  reg  [127:0] snapshot_next;

  wire [2:0]   request_sync;
  wire [2:0]   request_event;
  wire         snapshot_clk;

  // ----------------------------------------------------------
  // Request toggles
  // ----------------------------------------------------------

  dxe_sync #(.WIDTH(3)) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({clear_req, bist_run_req, snap_req}),
    .q     (request_sync)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 3'd0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_event = request_sync ^ request_seen;

  // Registered, because the clear fans out to about 1,100 flops. A write
  // still acts within five core cycles of the TAP toggle.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      fmap_clear <= 1'b0;
    end else begin
      bist_start <= request_event[1];
      fmap_clear <= request_event[2];
    end
  end

  // ----------------------------------------------------------
  // Snapshot
  // ----------------------------------------------------------

  // the TAP holds snap_ir and snap_line until its next Update
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pending <= 1'b0;
      snap_load    <= 1'b0;
      snap_select  <= 4'd0;
      fmap_line    <= 6'd0;
    end else begin
      snap_pending <= request_event[0];
      snap_load    <= snap_pending;
      if (request_event[0]) begin
        snap_select <= snap_ir;
        fmap_line   <= snap_line;
      end
    end
  end

  // The 64:1 line select is registered on the ungated clock, because in
  // one cycle with the snapshot mux it failed setup (run 017). The snapshot
  // and its acknowledge follow one edge later.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fmap_selected <= 17'd0;
    end else begin
      fmap_selected <= fmap_value;
    end
  end

  always @(*) begin
    snapshot_next = 128'd0;
    case (snap_select)
      IR_BIST_STATUS: snapshot_next[22:0] = bist_status;
      IR_FMAP_READ:   snapshot_next[16:0] = fmap_selected;
      IR_STATUS:      snapshot_next[73:0] = {occupancy, drop_count};
      IR_COMPARED:    snapshot_next       = compared;
      default:        snapshot_next       = 128'd0;
    endcase
  end

  dxe_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snap_load),
    .test_enable (scan_mode),
    .gclk        (snapshot_clk)
  );

  always @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= 128'd0;
    end else begin
      snapshot <= snapshot_next;
    end
  end

  // the acknowledge toggles on the edge that loads the snapshot
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_ack ^ snap_load;
    end
  end

endmodule
