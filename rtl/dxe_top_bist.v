// ============================================================
// dxe_top_bist.v    March C- controller for all 20 SRAMs
// ============================================================

module dxe_top_bist (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         start,

  // quiescing the log
  output reg          drain_stop,
  input  wire         drain_stopped,
  input  wire         merge_idle,
  output reg          log_clear,
  output reg          bist_mode,

  // BIST bus after the top register stage
  output reg          bus_hold,
  output reg          bus_en,
  output reg          bus_men,
  output reg          bus_wen,
  output reg          bus_ren,
  output reg  [8:0]   bus_addr,
  output reg          bus_data,
  output reg          bus_clear,

  // results
  input  wire [15:0]  shadow_fail,
  input  wire [127:0] log_read_data,
  output wire [22:0]  status
);

  localparam [3:0] STATE_IDLE       = 4'd0;
  localparam [3:0] STATE_QUIESCE    = 4'd1;
  localparam [3:0] STATE_MODE_ON    = 4'd2;
  localparam [3:0] STATE_ENABLE_ON  = 4'd3;
  localparam [3:0] STATE_MARCH      = 4'd4;
  localparam [3:0] STATE_SETTLE     = 4'd5;
  localparam [3:0] STATE_ENABLE_OFF = 4'd6;
  localparam [3:0] STATE_MODE_OFF   = 4'd7;
  localparam [3:0] STATE_RELEASE    = 4'd8;

  reg  [3:0]  state;
  reg  [4:0]  wait_count;
  reg  [2:0]  element;
  reg  [8:0]  address;
  reg         write_phase;
  reg         hold_level;
  reg         enable_level;
  reg         clear_pulse;
  reg         done;
  reg         pass;
  reg  [19:0] fail;
  reg  [15:0] shadow_sample;
  reg  [3:0]  log_fail;
  reg         compare_stage1;
  reg         compare_stage2;
  reg         expect_stage1;
  reg         expect_stage2;

  wire        busy;
  wire        waited;
  wire        op_active;
  wire        op_write;
  wire        op_data;
  wire        descending;
  wire        next_descending;
  wire        last_op;
  wire        last_address;

  assign busy   = (state != STATE_IDLE);
  assign waited = (wait_count == 5'd0);
  assign status = {fail, pass, done, busy};

  // ----------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------

  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0). One operation per cycle, 5,120 cycles in all.
  assign op_active       = (state == STATE_MARCH);
  assign op_write        = (element == 3'd0) | ((element != 3'd5) & write_phase);
  assign op_data         = op_write ? element[0] : ~element[0];
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_op         = (element == 3'd0) | (element == 3'd5) | write_phase;
  assign last_address    = descending ? (address == 9'd0) : (address == 9'd511);

  // ----------------------------------------------------------
  // Controller
  // ----------------------------------------------------------

  // Every macro sees at least two idle cycles on each side of a change of
  // its BIST enable and of the port B clock select.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      wait_count   <= 5'd0;
      element      <= 3'd0;
      address      <= 9'd0;
      write_phase  <= 1'b0;
      hold_level   <= 1'b0;
      enable_level <= 1'b0;
      clear_pulse  <= 1'b0;
      drain_stop   <= 1'b0;
      log_clear    <= 1'b0;
      bist_mode    <= 1'b0;
      done         <= 1'b0;
      pass         <= 1'b0;
      fail         <= 20'd0;
    end else begin
      clear_pulse <= 1'b0;
      log_clear   <= 1'b0;
      if (!waited) begin
        wait_count <= wait_count - 5'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_QUIESCE;
            wait_count  <= 5'd31;
            hold_level  <= 1'b1;
            drain_stop  <= 1'b1;
            clear_pulse <= 1'b1;
            done        <= 1'b0;
            pass        <= 1'b0;
            fail        <= 20'd0;
          end
        end

        // channels held, drain stopped, records in flight drained
        STATE_QUIESCE: begin
          if (waited & drain_stopped & merge_idle) begin
            state      <= STATE_MODE_ON;
            wait_count <= 5'd3;
            bist_mode  <= 1'b1;
          end
        end

        STATE_MODE_ON: begin
          if (waited) begin
            state        <= STATE_ENABLE_ON;
            wait_count   <= 5'd3;
            enable_level <= 1'b1;
          end
        end

        STATE_ENABLE_ON: begin
          if (waited) begin
            state       <= STATE_MARCH;
            element     <= 3'd0;
            address     <= 9'd0;
            write_phase <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (!last_op) begin
            write_phase <= 1'b1;
          end else if (!last_address) begin
            write_phase <= 1'b0;
            address     <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element != 3'd5) begin
            write_phase <= 1'b0;
            element     <= element + 3'd1;
            address     <= next_descending ? 9'd511 : 9'd0;
          end else begin
            state      <= STATE_SETTLE;
            wait_count <= 5'd15;
          end
        end

        // last read compared in every partition and at the log macros
        STATE_SETTLE: begin
          if (waited) begin
            state        <= STATE_ENABLE_OFF;
            wait_count   <= 5'd3;
            enable_level <= 1'b0;
            fail         <= {log_fail, shadow_sample};
            pass         <= ~|{log_fail, shadow_sample};
          end
        end

        STATE_ENABLE_OFF: begin
          if (waited) begin
            state      <= STATE_MODE_OFF;
            wait_count <= 5'd3;
            bist_mode  <= 1'b0;
          end
        end

        // The write pointer is cleared eight cycles before the drain is
        // released, so that the drain side sees the empty log first.
        STATE_MODE_OFF: begin
          if (waited) begin
            state      <= STATE_RELEASE;
            wait_count <= 5'd7;
            log_clear  <= 1'b1;
          end
        end

        // The channels are released in the cycle that lets the write side
        // take records again, so that the reports that waited through BIST
        // are logged. A drain side still in reset takes the release when
        // it comes out.
        STATE_RELEASE: begin
          if (waited) begin
            state      <= STATE_IDLE;
            hold_level <= 1'b0;
            drain_stop <= 1'b0;
            done       <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------
  // Top register stage of the BIST bus
  // ----------------------------------------------------------

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_hold  <= 1'b0;
      bus_en    <= 1'b0;
      bus_men   <= 1'b0;
      bus_wen   <= 1'b0;
      bus_ren   <= 1'b0;
      bus_addr  <= 9'd0;
      bus_data  <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_hold  <= hold_level;
      bus_en    <= enable_level;
      bus_men   <= op_active;
      bus_wen   <= op_active & op_write;
      bus_ren   <= op_active & ~op_write;
      bus_addr  <= address;
      bus_data  <= op_data;
      bus_clear <= clear_pulse;
    end
  end

  // ----------------------------------------------------------
  // Log macro compare
  // ----------------------------------------------------------

  // A read on the bus at edge c+1 is sampled by the macro at c+2 and is in
  // its output register after c+3, so it is compared at c+4.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage1 <= 1'b0;
      compare_stage2 <= 1'b0;
      expect_stage1  <= 1'b0;
      expect_stage2  <= 1'b0;
      shadow_sample  <= 16'd0;
    end else begin
      compare_stage1 <= bus_ren;
      compare_stage2 <= compare_stage1;
      expect_stage1  <= bus_data;
      expect_stage2  <= expect_stage1;
      shadow_sample  <= shadow_fail;
    end
  end

  genvar macro;
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_log_compare
      wire mismatch = compare_stage2 & (log_read_data[32*macro +: 32] != {32{expect_stage2}});

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          log_fail[macro] <= 1'b0;
        end else if (clear_pulse) begin
          log_fail[macro] <= 1'b0;
        end else begin
          log_fail[macro] <= log_fail[macro] | mismatch;
        end
      end
    end
  endgenerate

endmodule
