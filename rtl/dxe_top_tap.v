// ============================================================
// dxe_top_tap.v    IEEE 1149.1 test access port
// ============================================================

module dxe_top_tap (
  input  wire         tck,
  input  wire         tap_rst_n,
  input  wire         link_rst_n,
  input  wire         scan_mode,
  input  wire         tms,
  input  wire         tdi,
  output reg          tdo,

  // core handshakes
  output reg          snap_req,
  output reg  [3:0]   snap_ir,
  output reg  [5:0]   snap_line,
  input  wire         snap_ack,
  input  wire [127:0] snapshot,
  output reg          bist_run_req,
  output reg          clear_req
);

  localparam [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam [3:0] RUN_TEST_IDLE    = 4'hc;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'he;
  localparam [3:0] SHIFT_IR         = 4'ha;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hb;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hd;

  localparam [3:0] IR_IDCODE      = 4'h1;
  localparam [3:0] IR_BIST_RUN    = 4'h2;
  localparam [3:0] IR_BIST_STATUS = 4'h3;
  localparam [3:0] IR_FMAP_SEL    = 4'h4;
  localparam [3:0] IR_FMAP_READ   = 4'h5;
  localparam [3:0] IR_STATUS      = 4'h6;
  localparam [3:0] IR_CLEAR       = 4'h7;
  localparam [3:0] IR_COMPARED    = 4'h8;

  localparam [31:0] IDCODE = 32'h1D4E0001;

  reg  [3:0]   state;
  reg  [3:0]   state_next;
  reg  [3:0]   ir;
  reg  [3:0]   ir_shift;
  reg  [127:0] dr;
  reg  [127:0] capture_value;

  wire         tck_n;
  wire         dr_clk;
  wire         snap_ack_sync;
  wire         snapshot_ready;
  wire         single_bit;
  wire [127:0] dr_shifted;
  wire         update_ir;
  wire         update_dr;

  // ----------------------------------------------------------
  // State machine
  // ----------------------------------------------------------

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign update_ir = (state == UPDATE_IR);
  assign update_dr = (state == UPDATE_DR);

  // ----------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------

  always @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir       <= IR_IDCODE;
      ir_shift <= 4'd0;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0101;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (update_ir) begin
        ir <= ir_shift;
      end
    end
  end

  // ----------------------------------------------------------
  // Data register
  // ----------------------------------------------------------

  // Read registers load the core snapshot only once its handshake is
  // complete, and load zero if the host captures too early.
  assign snapshot_ready = (snap_ack_sync == snap_req);

  always @(*) begin
    capture_value = 128'd0;
    case (ir)
      IR_IDCODE:      capture_value[31:0] = IDCODE;
      IR_FMAP_SEL:    capture_value[5:0]  = snap_line;
      IR_BIST_STATUS: capture_value       = snapshot_ready ? snapshot : 128'd0;
      IR_FMAP_READ:   capture_value       = snapshot_ready ? snapshot : 128'd0;
      IR_STATUS:      capture_value       = snapshot_ready ? snapshot : 128'd0;
      IR_COMPARED:    capture_value       = snapshot_ready ? snapshot : 128'd0;
      default:        capture_value       = 128'd0;
    endcase
  end

  // tdi enters at the last bit of the selected register's length
  assign single_bit = (ir != IR_IDCODE) & (ir != IR_BIST_STATUS) & (ir != IR_FMAP_SEL) &
                      (ir != IR_FMAP_READ) & (ir != IR_STATUS) & (ir != IR_COMPARED);

  assign dr_shifted[127]    = tdi;
  assign dr_shifted[126:74] = dr[127:75];
  assign dr_shifted[73]     = (ir == IR_STATUS) ? tdi : dr[74];
  assign dr_shifted[72:32]  = dr[73:33];
  assign dr_shifted[31]     = (ir == IR_IDCODE) ? tdi : dr[32];
  assign dr_shifted[30:23]  = dr[31:24];
  assign dr_shifted[22]     = (ir == IR_BIST_STATUS) ? tdi : dr[23];
  assign dr_shifted[21:17]  = dr[22:18];
  assign dr_shifted[16]     = (ir == IR_FMAP_READ) ? tdi : dr[17];
  assign dr_shifted[15:6]   = dr[16:7];
  assign dr_shifted[5]      = (ir == IR_FMAP_SEL) ? tdi : dr[6];
  assign dr_shifted[4:1]    = dr[5:2];
  assign dr_shifted[0]      = single_bit ? tdi : dr[1];

  dxe_clock_gate u_dr_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (scan_mode),
    .gclk        (dr_clk)
  );

  always @(posedge dr_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr <= 128'd0;
    end else if (state == CAPTURE_DR) begin
      dr <= capture_value;
    end else begin
      dr <= dr_shifted;
    end
  end

  // ----------------------------------------------------------
  // Test data out, falling edge
  // ----------------------------------------------------------

  dxe_clock_inv u_tck_inv (
    .clk   (tck),
    .clk_n (tck_n)
  );

  always @(posedge tck_n or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Core handshakes
  // ----------------------------------------------------------

  // Every Update toggles the snapshot request, with the instruction and
  // fail-map line held beside it until the next Update.
  always @(posedge tck or negedge link_rst_n) begin
    if (!link_rst_n) begin
      snap_req     <= 1'b0;
      snap_ir      <= 4'd0;
      snap_line    <= 6'd0;
      bist_run_req <= 1'b0;
      clear_req    <= 1'b0;
    end else begin
      if (update_ir | update_dr) begin
        snap_req <= ~snap_req;
      end
      if (update_ir) begin
        snap_ir <= ir_shift;
      end else if (update_dr) begin
        snap_ir <= ir;
      end
      if (update_dr & (ir == IR_FMAP_SEL)) begin
        snap_line <= dr[5:0];
      end
      if (update_dr & (ir == IR_BIST_RUN) & dr[0]) begin
        bist_run_req <= ~bist_run_req;
      end
      if (update_dr & (ir == IR_CLEAR) & dr[0]) begin
        clear_req <= ~clear_req;
      end
    end
  end

  dxe_sync u_snap_ack_sync (
    .clk   (tck),
    .rst_n (link_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

endmodule
