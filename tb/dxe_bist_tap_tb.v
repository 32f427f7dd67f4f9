// ============================================================
// dxe_bist_tap_tb.v    Memory BIST run through the TAP pins
// ============================================================

`timescale 1ns/1ps

module dxe_bist_tap_tb;

  localparam [3:0] IR_IDCODE      = 4'h1;
  localparam [3:0] IR_BIST_RUN    = 4'h2;
  localparam [3:0] IR_BIST_STATUS = 4'h3;
  localparam [3:0] IR_FMAP_SEL    = 4'h4;
  localparam [3:0] IR_FMAP_READ   = 4'h5;
  localparam [3:0] IR_STATUS      = 4'h6;
  localparam [3:0] IR_BYPASS      = 4'hf;

  localparam [31:0] IDCODE      = 32'h1D4E0001;
  localparam integer BIST_LIMIT = 6000;
  localparam integer REF_LIMIT  = 4100;
  localparam integer BANKS      = 8;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  reg core_clk;
  reg host_clk;
  reg tck;

  initial begin
    core_clk = 1'b0;
    forever #4.2845 core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    #3.3;
    forever #10.0 host_clk = ~host_clk;
  end

  initial begin
    tck = 1'b0;
    #11.7;
    forever #20.0 tck = ~tck;
  end

  integer core_edges;

  initial core_edges = 0;

  always @(posedge core_clk) core_edges = core_edges + 1;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  // the pattern and frame ports stay idle
  reg          core_rst_n;
  reg          host_rst_n;
  reg          trst_n;
  reg          tms;
  reg          tdi;
  wire         tdo;
  wire         drain_valid;
  wire [127:0] drain_data;
  wire         sof_stop;
  wire [39:0]  scan_out;

  dxe_top dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .ch0_pat_valid (1'b0),   .ch0_pat_cmd   (4'd0),   .ch0_pat_stamp (3'd0),
    .ch0_pat_bank  (3'd0),   .ch0_pat_row   (17'd0),  .ch0_pat_col   (10'd0),
    .ch0_pat_bl32  (1'b0),   .ch0_pat_wdata (256'd0), .ch0_pat_wmask (32'd0),
    .ch0_frm_data  (256'd0), .ch0_frm_dbi   (32'd0),  .ch0_frm_valid (1'b0),
    .ch1_pat_valid (1'b0),   .ch1_pat_cmd   (4'd0),   .ch1_pat_stamp (3'd0),
    .ch1_pat_bank  (3'd0),   .ch1_pat_row   (17'd0),  .ch1_pat_col   (10'd0),
    .ch1_pat_bl32  (1'b0),   .ch1_pat_wdata (256'd0), .ch1_pat_wmask (32'd0),
    .ch1_frm_data  (256'd0), .ch1_frm_dbi   (32'd0),  .ch1_frm_valid (1'b0),
    .ch2_pat_valid (1'b0),   .ch2_pat_cmd   (4'd0),   .ch2_pat_stamp (3'd0),
    .ch2_pat_bank  (3'd0),   .ch2_pat_row   (17'd0),  .ch2_pat_col   (10'd0),
    .ch2_pat_bl32  (1'b0),   .ch2_pat_wdata (256'd0), .ch2_pat_wmask (32'd0),
    .ch2_frm_data  (256'd0), .ch2_frm_dbi   (32'd0),  .ch2_frm_valid (1'b0),
    .ch3_pat_valid (1'b0),   .ch3_pat_cmd   (4'd0),   .ch3_pat_stamp (3'd0),
    .ch3_pat_bank  (3'd0),   .ch3_pat_row   (17'd0),  .ch3_pat_col   (10'd0),
    .ch3_pat_bl32  (1'b0),   .ch3_pat_wdata (256'd0), .ch3_pat_wmask (32'd0),
    .ch3_frm_data  (256'd0), .ch3_frm_dbi   (32'd0),  .ch3_frm_valid (1'b0),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_ready   (1'b1),
    .sof_stop      (sof_stop),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------

  integer faults;

  initial faults = 0;

  task fault(input [8*64-1:0] message);
    begin
      faults = faults + 1;
      $display("BIST_TAP fault: %0s (core edge %0d)", message, core_edges);
    end
  endtask

  // ------------------------------------------------------------
  // Drained records
  // ------------------------------------------------------------

  // With no refresh commands every bank becomes overdue REF_LIMIT cycles
  // after reset, and the reports wait for the end of BIST. They are the
  // only records of the run.
  integer drained [0:3];

  initial begin
    drained[0] = 0;
    drained[1] = 0;
    drained[2] = 0;
    drained[3] = 0;
  end

  always @(posedge host_clk) begin
    if (drain_valid === 1'b1) begin
      drained[drain_data[127:126]] = drained[drain_data[127:126]] + 1;
      if (drain_data[4:0] !== 5'b10000) fault("a drained record is not an overdue refresh report");
    end
  end

  // ------------------------------------------------------------
  // Test access port
  // ------------------------------------------------------------

  // inputs change on falling tck, tdo is taken on rising tck
  task tap_step(input mode_select, input data_in, output data_out);
    begin
      @(negedge tck);
      tms = mode_select;
      tdi = data_in;
      @(posedge tck);
      data_out = tdo;
    end
  endtask

  task tap_idle(input integer cycles);
    integer n;
    reg     unused;
    begin
      for (n = 0; n < cycles; n = n + 1) tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task tap_reset_logic;
    integer n;
    reg     unused;
    begin
      for (n = 0; n < 6; n = n + 1) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle; the capture must read 0101
  task tap_ir(input [3:0] code);
    integer   n;
    reg [3:0] captured;
    reg       unused;
    begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (n = 0; n < 4; n = n + 1) tap_step(n == 3, code[n], captured[n]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (captured !== 4'b0101) fault("the instruction register did not capture 0101");
    end
  endtask

  task tap_dr(input integer width, input [127:0] data_in, output [127:0] data_out);
    integer n;
    reg     bit_out;
    begin
      data_out = 128'd0;
      tap_step(1'b1, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
      for (n = 0; n < width; n = n + 1) begin
        tap_step(n == width - 1, data_in[n], bit_out);
        data_out[n] = bit_out;
      end
      tap_step(1'b1, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
    end
  endtask

  // read registers are copied after the Update-IR, so idle before the capture
  task tap_read(input [3:0] code, input integer width, output [127:0] value);
    begin
      tap_ir(code);
      tap_idle(8);
      tap_dr(width, 128'd0, value);
    end
  endtask

  task tap_write(input [3:0] code, input integer width, input [127:0] value);
    reg [127:0] unused;
    begin
      tap_ir(code);
      tap_idle(2);
      tap_dr(width, value, unused);
      tap_idle(2);
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  integer     fmap_lines;
  integer     line;
  integer     index;
  integer     start_edge;
  integer     poll_edge;
  integer     poll_cycles;
  integer     polls;
  reg         busy_seen;
  reg         done;
  reg [127:0] value;
  reg [22:0]  status;

  initial begin
    // first and last line of each channel, or all 64
    fmap_lines = $test$plusargs("all_lines") ? 64 : 8;

    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    repeat (8) @(posedge core_clk);
    trst_n = 1'b1;
    @(posedge host_clk);
    #2;
    host_rst_n = 1'b1;
    @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // IDCODE after reset, then selected
    tap_reset_logic;
    tap_dr(32, 128'd0, value);
    $display("BIST_TAP IDCODE after reset %h", value[31:0]);
    if (value[31:0] !== IDCODE) fault("IDCODE after reset");
    tap_read(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE) fault("IDCODE selected");

    // one bit of delay in BYPASS
    tap_ir(IR_BYPASS);
    tap_dr(9, 128'h0a5, value);
    $display("BIST_TAP BYPASS shifted 0a5 to %h", value[8:0]);
    if (value[8:0] !== 9'h14a) fault("BYPASS is not one bit long");

    // run and poll
    tap_read(IR_BIST_STATUS, 23, value);
    $display("BIST_TAP BIST_STATUS before the run %b", value[22:0]);
    tap_write(IR_BIST_RUN, 1, 128'd1);
    start_edge  = core_edges;
    busy_seen   = 1'b0;
    done        = 1'b0;
    polls       = 0;
    poll_cycles = 0;
    while (!done) begin
      poll_edge = core_edges;
      tap_read(IR_BIST_STATUS, 23, value);
      status = value[22:0];
      polls = polls + 1;
      poll_cycles = core_edges - poll_edge;
      if (^status === 1'bx) begin
        fault("BIST_STATUS holds unknown bits");
        done = 1'b1;
      end else if (status[1]) begin
        done = 1'b1;
      end else begin
        if (status[0]) busy_seen = 1'b1;

        // the done bit reaches the host up to two polls after BIST ends
        if (core_edges - start_edge > BIST_LIMIT + 2 * poll_cycles) begin
          fault("BIST did not end in time");
          done = 1'b1;
        end
      end
    end
    $display("BIST_TAP BIST_STATUS %b after %0d polls, %0d core cycles after BIST_RUN (a poll takes %0d)",
             status, polls, core_edges - start_edge, poll_cycles);
    if (!busy_seen && polls > 1) fault("BIST was never seen busy");
    if (status[0] !== 1'b0) fault("BIST is still busy");
    if (status[2] !== 1'b1) fault("BIST did not pass");
    for (index = 0; index < 16; index = index + 1)
      if (status[3 + index] !== 1'b0)
        $display("BIST_TAP fail bit: shadow SRAM %0d of channel %0d", index % 4, index / 4);
    for (index = 0; index < 4; index = index + 1)
      if (status[19 + index] !== 1'b0)
        $display("BIST_TAP fail bit: log SRAM %0d", index);
    if (status[22:3] !== 20'd0) fault("BIST reports failing SRAMs");

    // fail map lines: no traffic, so every count and sticky bit is zero
    for (index = 0; index < fmap_lines; index = index + 1) begin
      line = (fmap_lines == 64) ? index : (index / 2) * 16 + (index % 2) * 15;
      tap_write(IR_FMAP_SEL, 6, line);
      tap_read(IR_FMAP_READ, 17, value);
      $display("BIST_TAP fail map line %0d: count %0d sticky %b", line, value[15:0], value[16]);
      if (value[16:0] !== 17'd0) fault("a fail map line is not clear");
    end

    // Every overdue report was drained or counted as dropped, and the
    // log is empty.
    while (core_edges < REF_LIMIT + 200) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    tap_read(IR_STATUS, 74, value);
    $display("BIST_TAP STATUS drops %0d %0d %0d %0d, occupancy %0d", value[15:0], value[31:16],
             value[47:32], value[63:48], value[73:64]);
    $display("BIST_TAP drained records %0d %0d %0d %0d", drained[0], drained[1], drained[2],
             drained[3]);
    if (^value[73:0] === 1'bx) fault("STATUS holds unknown bits");
    if (value[73:64] !== 10'd0) fault("the log is not empty");
    for (index = 0; index < 4; index = index + 1)
      if (value[16*index +: 16] + drained[index] != BANKS)
        fault("drained and dropped records do not add up to one report a bank");
    if (drain_valid !== 1'b0) fault("drain_valid is not low at the end");

    if (faults == 0) begin
      $display("BIST_TAP PASS");
    end else begin
      $display("BIST_TAP FAIL: %0d faults", faults);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3000000;
    $display("BIST_TAP FAIL: the run did not end");
    $finish;
  end

endmodule
