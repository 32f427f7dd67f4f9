// ============================================================
// dxe_xprop_tb.v    Four-state check of the top's control outputs
// ============================================================

`timescale 1ns/1ps

module dxe_xprop_tb;

  localparam integer CMD_NOP   = 0;
  localparam integer CMD_ACT   = 1;
  localparam integer CMD_RD    = 2;
  localparam integer CMD_WR    = 3;
  localparam integer CMD_MWR   = 4;
  localparam integer CMD_PRE   = 5;
  localparam integer CMD_REFPB = 7;
  localparam integer CMD_REFAB = 8;
  localparam integer CMD_CFG   = 9;

  localparam [3:0] IR_IDCODE      = 4'h1;
  localparam [3:0] IR_BIST_STATUS = 4'h3;
  localparam [3:0] IR_FMAP_SEL    = 4'h4;
  localparam [3:0] IR_FMAP_READ   = 4'h5;
  localparam [3:0] IR_STATUS      = 4'h6;
  localparam [3:0] IR_COMPARED    = 4'h8;
  localparam [3:0] IR_BYPASS      = 4'hf;

  localparam [3:0] TAP_RESET    = 4'd0;
  localparam [3:0] TAP_IDLE     = 4'd1;
  localparam [3:0] TAP_SEL_DR   = 4'd2;
  localparam [3:0] TAP_CAP_DR   = 4'd3;
  localparam [3:0] TAP_SHIFT_DR = 4'd4;
  localparam [3:0] TAP_EXIT1_DR = 4'd5;
  localparam [3:0] TAP_PAUSE_DR = 4'd6;
  localparam [3:0] TAP_EXIT2_DR = 4'd7;
  localparam [3:0] TAP_UPD_DR   = 4'd8;
  localparam [3:0] TAP_SEL_IR   = 4'd9;
  localparam [3:0] TAP_CAP_IR   = 4'd10;
  localparam [3:0] TAP_SHIFT_IR = 4'd11;
  localparam [3:0] TAP_EXIT1_IR = 4'd12;
  localparam [3:0] TAP_PAUSE_IR = 4'd13;
  localparam [3:0] TAP_EXIT2_IR = 4'd14;
  localparam [3:0] TAP_UPD_IR   = 4'd15;

  // ------------------------------------------------------------
  // Run length and clocks
  // ------------------------------------------------------------

  integer traffic_cycles;
  integer seed;

  reg core_clk;
  reg host_clk;
  reg tck;

  initial begin
    traffic_cycles = 3000;
    seed           = 1;
    if ($value$plusargs("cycles=%d", traffic_cycles)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
  end

  initial begin
    core_clk = 1'b0;
    forever #4.2845 core_clk = ~core_clk;
  end

  // host_clk and tck start on phases of their own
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

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  reg                core_rst_n;
  reg                host_rst_n;
  reg                trst_n;

  reg  [3:0]         pat_valid;
  reg  [3:0][3:0]    pat_cmd;
  reg  [3:0][2:0]    pat_stamp;
  reg  [3:0][2:0]    pat_bank;
  reg  [3:0][16:0]   pat_row;
  reg  [3:0][9:0]    pat_col;
  reg  [3:0]         pat_bl32;
  reg  [3:0][255:0]  pat_wdata;
  reg  [3:0][31:0]   pat_wmask;
  reg  [3:0][255:0]  frm_data;
  reg  [3:0][31:0]   frm_dbi;
  reg  [3:0]         frm_valid;

  reg                drain_ready;
  wire               drain_valid;
  wire [127:0]       drain_data;
  wire               sof_stop;
  reg                tms;
  reg                tdi;
  wire               tdo;
  reg                scan_en;
  reg                scan_mode;
  reg  [39:0]        scan_in;
  wire [39:0]        scan_out;

  dxe_top dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .ch0_pat_valid (pat_valid[0]), .ch0_pat_cmd   (pat_cmd[0]),   .ch0_pat_stamp (pat_stamp[0]),
    .ch0_pat_bank  (pat_bank[0]),  .ch0_pat_row   (pat_row[0]),   .ch0_pat_col   (pat_col[0]),
    .ch0_pat_bl32  (pat_bl32[0]),  .ch0_pat_wdata (pat_wdata[0]), .ch0_pat_wmask (pat_wmask[0]),
    .ch0_frm_data  (frm_data[0]),  .ch0_frm_dbi   (frm_dbi[0]),   .ch0_frm_valid (frm_valid[0]),
    .ch1_pat_valid (pat_valid[1]), .ch1_pat_cmd   (pat_cmd[1]),   .ch1_pat_stamp (pat_stamp[1]),
    .ch1_pat_bank  (pat_bank[1]),  .ch1_pat_row   (pat_row[1]),   .ch1_pat_col   (pat_col[1]),
    .ch1_pat_bl32  (pat_bl32[1]),  .ch1_pat_wdata (pat_wdata[1]), .ch1_pat_wmask (pat_wmask[1]),
    .ch1_frm_data  (frm_data[1]),  .ch1_frm_dbi   (frm_dbi[1]),   .ch1_frm_valid (frm_valid[1]),
    .ch2_pat_valid (pat_valid[2]), .ch2_pat_cmd   (pat_cmd[2]),   .ch2_pat_stamp (pat_stamp[2]),
    .ch2_pat_bank  (pat_bank[2]),  .ch2_pat_row   (pat_row[2]),   .ch2_pat_col   (pat_col[2]),
    .ch2_pat_bl32  (pat_bl32[2]),  .ch2_pat_wdata (pat_wdata[2]), .ch2_pat_wmask (pat_wmask[2]),
    .ch2_frm_data  (frm_data[2]),  .ch2_frm_dbi   (frm_dbi[2]),   .ch2_frm_valid (frm_valid[2]),
    .ch3_pat_valid (pat_valid[3]), .ch3_pat_cmd   (pat_cmd[3]),   .ch3_pat_stamp (pat_stamp[3]),
    .ch3_pat_bank  (pat_bank[3]),  .ch3_pat_row   (pat_row[3]),   .ch3_pat_col   (pat_col[3]),
    .ch3_pat_bl32  (pat_bl32[3]),  .ch3_pat_wdata (pat_wdata[3]), .ch3_pat_wmask (pat_wmask[3]),
    .ch3_frm_data  (frm_data[3]),  .ch3_frm_dbi   (frm_dbi[3]),   .ch3_frm_valid (frm_valid[3]),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_ready   (drain_ready),
    .sof_stop      (sof_stop),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------

  reg     checking;
  integer violations;
  integer sof_checks;
  integer drain_checks;
  integer tdo_checks;
  integer sof_high;
  integer drain_words;

  task report_unknown(input [8*16-1:0] name, input [127:0] value);
    begin
      violations = violations + 1;
      if (violations <= 20)
        $display("XPROP %0s is unknown at %0t ps: %0h", name, $time, value);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      sof_checks = sof_checks + 1;
      if (^sof_stop === 1'bx) report_unknown("sof_stop", {127'd0, sof_stop});
      if (sof_stop === 1'b1) sof_high = sof_high + 1;
    end
  end

  // drain_data counts while a word is offered
  always @(posedge host_clk) begin
    if (checking) begin
      drain_checks = drain_checks + 1;
      if (^drain_valid === 1'bx) report_unknown("drain_valid", {127'd0, drain_valid});
      if (drain_valid === 1'b1 && ^drain_data === 1'bx) report_unknown("drain_data", drain_data);
      if (drain_valid === 1'b1 && drain_ready === 1'b1) drain_words = drain_words + 1;
    end
  end

  // ------------------------------------------------------------
  // Test access port
  // ------------------------------------------------------------

  reg [3:0] tap_state;
  reg       tap_tracking;

  function [3:0] tap_next(input [3:0] state, input mode_select);
    case (state)
      TAP_RESET:    tap_next = mode_select ? TAP_RESET    : TAP_IDLE;
      TAP_IDLE:     tap_next = mode_select ? TAP_SEL_DR   : TAP_IDLE;
      TAP_SEL_DR:   tap_next = mode_select ? TAP_SEL_IR   : TAP_CAP_DR;
      TAP_CAP_DR:   tap_next = mode_select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: tap_next = mode_select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: tap_next = mode_select ? TAP_UPD_DR   : TAP_PAUSE_DR;
      TAP_PAUSE_DR: tap_next = mode_select ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: tap_next = mode_select ? TAP_UPD_DR   : TAP_SHIFT_DR;
      TAP_UPD_DR:   tap_next = mode_select ? TAP_SEL_DR   : TAP_IDLE;
      TAP_SEL_IR:   tap_next = mode_select ? TAP_RESET    : TAP_CAP_IR;
      TAP_CAP_IR:   tap_next = mode_select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: tap_next = mode_select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: tap_next = mode_select ? TAP_UPD_IR   : TAP_PAUSE_IR;
      TAP_PAUSE_IR: tap_next = mode_select ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: tap_next = mode_select ? TAP_UPD_IR   : TAP_SHIFT_IR;
      default:      tap_next = mode_select ? TAP_SEL_DR   : TAP_IDLE;
    endcase
  endfunction

  // tdo is judged at each rising tck of a Shift state, where the host takes it
  always @(posedge tck) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else if (tap_tracking) begin
      if (checking && (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        tdo_checks = tdo_checks + 1;
        if (^tdo === 1'bx) report_unknown("tdo", {127'd0, tdo});
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdi carries X wherever the next rising edge is not in a Shift state
  task tap_step(input mode_select, input data_in, output data_out);
    begin
      @(negedge tck);
      tms = mode_select;
      tdi = (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) ? data_in : 1'bx;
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

  // Run-Test/Idle to Run-Test/Idle
  task tap_ir(input [3:0] code);
    integer n;
    reg     unused;
    begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (n = 0; n < 4; n = n + 1) tap_step(n == 3, code[n], unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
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

  task tap_read(input [3:0] code, input integer width, output [127:0] value);
    begin
      tap_ir(code);
      tap_idle(8);
      tap_dr(width, 128'd0, value);
      tap_idle(2);
    end
  endtask

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------

  function [255:0] random_word(input integer unused);
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1) random_word[32*n +: 32] = $random(seed);
    end
  endfunction

  // Every field that the command does not use is X: the row outside ACT,
  // write data outside writes and packets, the mask outside MWR, and the
  // whole word while pat_valid is low.
  task set_command(input integer channel, input integer cmd, input integer bank, input integer col,
                   input integer bl32, input integer stamp);
    begin
      pat_valid[channel] = 1'b1;
      pat_cmd[channel]   = cmd;
      pat_bank[channel]  = bank;
      pat_col[channel]   = col;
      pat_bl32[channel]  = bl32;
      pat_stamp[channel] = stamp;
      pat_row[channel]   = (cmd == CMD_ACT) ? $random(seed) : 17'bx;
      pat_wdata[channel] = (cmd == CMD_WR || cmd == CMD_MWR) ? random_word(0) : {256{1'bx}};
      pat_wmask[channel] = (cmd == CMD_MWR) ? $random(seed) : 32'bx;
    end
  endtask

  task set_idle(input integer channel);
    begin
      pat_valid[channel] = 1'b0;
      pat_cmd[channel]   = 4'bx;
      pat_bank[channel]  = 3'bx;
      pat_col[channel]   = 10'bx;
      pat_bl32[channel]  = 1'bx;
      pat_stamp[channel] = 3'bx;
      pat_row[channel]   = 17'bx;
      pat_wdata[channel] = {256{1'bx}};
      pat_wmask[channel] = 32'bx;
    end
  endtask

  // the second half of a BL32 write, whatever the cycle carries
  task set_second_half(input integer channel, input integer masked);
    begin
      set_idle(channel);
      pat_wdata[channel] = random_word(0);
      if (masked) pat_wmask[channel] = $random(seed);
    end
  endtask

  task set_packet(input [3:0] select, input [4:0] addr, input [15:0] data);
    begin
      set_command(0, CMD_CFG, 0, 0, 0, 0);
      pat_wdata[0][27:24] = select;
      pat_wdata[0][20:16] = addr;
      pat_wdata[0][15:0]  = data;
    end
  endtask

  // One 64-cycle round per channel and bank: writes, reads of written,
  // masked-only and never-written bursts, BL32 both ways, precharge and
  // refresh. A REFAB in every fourth round breaks t_rfcab on purpose.
  task drive_channel(input integer channel, input integer cycle);
    integer step;
    integer round;
    integer bank;
    begin
      step  = (cycle + 5 * channel) % 64;
      round = (cycle + 5 * channel) / 64;
      bank  = (round + channel) % 8;
      set_idle(channel);
      case (step)
        0:  set_command(channel, CMD_ACT, bank, 0, 0, 0);
        5:  set_command(channel, CMD_WR, bank, 10'h000, 0, 0);
        6:  set_command(channel, CMD_WR, bank, 10'h010, 0, 0);
        7:  set_command(channel, CMD_WR, bank, 10'h020, 0, 0);
        8:  set_command(channel, CMD_WR, bank, 10'h030, 0, 0);
        9:  set_command(channel, CMD_MWR, bank, 10'h040, 0, 0);
        10: set_command(channel, CMD_WR, bank, 10'h080, 1, 0);
        11: set_second_half(channel, 0);
        12: set_command(channel, CMD_MWR, bank, 10'h0c0, 1, 0);
        13: set_second_half(channel, 1);
        18: set_command(channel, CMD_RD, bank, 10'h000, 0, 0);
        19: set_command(channel, CMD_RD, bank, 10'h014, 0, 1);
        20: set_command(channel, CMD_RD, bank, 10'h040, 0, 2);
        21: set_command(channel, CMD_RD, bank, 10'h100, 0, 3);
        22: set_command(channel, CMD_RD, bank, 10'h080, 1, 1);
        24: set_command(channel, CMD_RD, bank, 10'h0d8, 1, 0);
        26: set_command(channel, CMD_RD, bank, 10'h020, 0, 3);
        27: set_command(channel, CMD_RD, bank, 10'h03c, 0, 5);
        34: set_command(channel, CMD_PRE, bank, 0, 0, 2);
        40: set_command(channel, CMD_REFPB, bank, 0, 0, 4);
        50: set_command(channel, CMD_NOP, bank, 0, 0, 0);
        58: if (round % 4 == 3) set_command(channel, CMD_REFAB, 0, 0, 0, 6);
        default: ;
      endcase

      // configuration packets on channel 0, one refused
      if (channel == 0 && step == 45) begin
        case (round % 4)
          0: set_packet(4'hf, 5'h12, 16'h0101);
          1: set_packet(4'h5, 5'h0f, 16'h0003);
          2: set_packet(4'ha, 5'h0e, 16'h003f);
          3: set_packet(4'hf, 5'h12, 16'h0000);
        endcase
      end
    end
  endtask

  // Frames with frm_valid low carry X. Valid frames hold random data,
  // so most compared bursts fail and the log fills.
  task drive_frame(input integer channel);
    begin
      frm_valid[channel] = ($random(seed) & 7) != 0;
      if (frm_valid[channel]) begin
        frm_data[channel] = random_word(0);
        frm_dbi[channel]  = $random(seed);
      end else begin
        frm_data[channel] = {256{1'bx}};
        frm_dbi[channel]  = 32'bx;
      end
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  integer   cycle;
  integer   channel;
  reg       traffic_on;
  reg       tap_done;
  reg       failed;
  reg [127:0] value;

  // Every input is X until the resets are asserted.
  initial begin
    checking     = 1'b0;
    violations   = 0;
    sof_checks   = 0;
    drain_checks = 0;
    tdo_checks   = 0;
    sof_high     = 0;
    drain_words  = 0;
    tap_tracking = 1'b0;
    tap_state    = TAP_RESET;
    traffic_on   = 1'b0;
    tap_done     = 1'b0;
    core_rst_n   = 1'bx;
    host_rst_n   = 1'bx;
    trst_n       = 1'bx;
    tms          = 1'bx;
    tdi          = 1'bx;
    drain_ready  = 1'bx;
    scan_en      = 1'bx;
    scan_mode    = 1'bx;
    scan_in      = {40{1'bx}};
    pat_valid    = 4'bx;
    frm_valid    = 4'bx;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      set_idle(channel);
      pat_valid[channel] = 1'bx;
      frm_data[channel]  = {256{1'bx}};
      frm_dbi[channel]   = 32'bx;
    end

    #25;
    core_rst_n  = 1'b0;
    host_rst_n  = 1'b0;
    trst_n      = 1'b0;
    tms         = 1'b1;
    drain_ready = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    pat_valid   = 4'b0;
    frm_valid   = 4'b0;

    // resets have acted once held for a few cycles of the slowest clock
    repeat (3) @(posedge tck);
    checking = 1'b1;
    trst_n   = 1'b1;
    @(posedge host_clk);
    #2;
    host_rst_n = 1'b1;
    @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;

    fork
      run_traffic;
      run_tap;
      run_resets;
    join

    // quiet end: drain what is left, then read the counters once more
    for (channel = 0; channel < 4; channel = channel + 1) set_idle(channel);
    drain_ready = 1'b1;
    repeat (400) @(posedge core_clk);
    tap_read(IR_STATUS, 74, value);
    $display("XPROP end status: occupancy %0d, drops %0d %0d %0d %0d", value[73:64], value[15:0],
             value[31:16], value[47:32], value[63:48]);
    repeat (20) @(posedge core_clk);

    $display("XPROP checks: sof_stop %0d (high %0d), drain %0d (words %0d), tdo %0d", sof_checks,
             sof_high, drain_checks, drain_words, tdo_checks);
    failed = violations != 0;
    if (sof_checks == 0 || drain_checks == 0 || tdo_checks == 0) begin
      $display("XPROP an output was never checked");
      failed = 1'b1;
    end
    if (failed) begin
      $display("XPROP FAIL: %0d unknown values on control outputs", violations);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  task run_traffic;
    integer ch;
    begin
      traffic_on = 1'b1;
      for (cycle = 0; cycle < traffic_cycles; cycle = cycle + 1) begin
        @(posedge core_clk);
        #1;
        for (ch = 0; ch < 4; ch = ch + 1) begin
          drive_channel(ch, cycle);
          drive_frame(ch);
        end
        drain_ready = ($random(seed) & 3) != 0;
      end
      traffic_on = 1'b0;
    end
  endtask

  // core reset alone, then host reset alone, both in mid-traffic
  task run_resets;
    begin
      repeat (traffic_cycles / 2) @(posedge core_clk);
      #3.1;
      core_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      #2;
      core_rst_n = 1'b1;
      repeat (traffic_cycles / 4) @(posedge core_clk);
      #5.3;
      host_rst_n = 1'b0;
      repeat (4) @(posedge host_clk);
      #2;
      host_rst_n = 1'b1;
    end
  endtask

  // reads of every register while traffic runs, and one trst_n pulse
  task run_tap;
    integer round;
    begin
      tap_tracking = 1'b1;
      tap_reset_logic;
      tap_dr(32, 128'd0, value);
      $display("XPROP IDCODE %h", value[31:0]);
      round = 0;
      while (traffic_on) begin
        tap_ir(IR_BYPASS);
        tap_dr(9, 128'h0a5, value);
        tap_read(IR_STATUS, 74, value);
        tap_read(IR_COMPARED, 128, value);
        tap_ir(IR_FMAP_SEL);
        tap_dr(6, (round * 21) % 64, value);
        tap_read(IR_FMAP_READ, 17, value);
        tap_read(IR_BIST_STATUS, 23, value);
        tap_read(IR_IDCODE, 32, value);
        if (round == 1) begin
          @(negedge tck);
          trst_n = 1'b0;
          tap_idle(3);
          trst_n = 1'b1;
          tap_reset_logic;
        end
        round = round + 1;
      end
    end
  endtask

  // watchdog
  initial begin
    #5000000;
    $display("XPROP FAIL: the run did not end");
    $finish;
  end

endmodule
