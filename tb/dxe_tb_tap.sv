// ============================================================
// dxe_tb_tap.sv    Test access port host for the testbench
// ============================================================

`timescale 1ns/1ps

module dxe_tb_tap (
  input  wire  tck,
  output logic tms,
  output logic tdi,
  input  wire  tdo
);

  // tdo seen high outside the Shift states
  bit stray;

  initial begin
    tms   = 1;
    tdi   = 0;
    stray = 0;
  end

  // inputs change on falling tck, tdo is taken on rising tck
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // a step outside the Shift states, where tdo must be 0
  task automatic move(input bit tms_value);
    bit seen;
    step(tms_value, 0, seen);
    if (seen) stray = 1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) move(0);
  endtask

  task automatic reset_logic();
    repeat (6) move(1);
    move(0);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic scan_ir(input bit [3:0] code, output bit [3:0] captured);
    move(1);
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], captured[i]);
    move(1);
    move(0);
  endtask

  task automatic scan_dr(input int width, input bit [255:0] data_in, output bit [255:0] data_out);
    data_out = '0;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < width; i++) step(i == width - 1, data_in[i], data_out[i]);
    move(1);
    move(0);
  endtask

  // the same scans with a stay in Pause midway, and scans that leave Capture at once
  task automatic scan_ir_paused(input bit [3:0] code, output bit [3:0] captured);
    move(1);
    move(1);
    move(0);
    move(0);
    step(0, code[0], captured[0]);
    step(1, code[1], captured[1]);
    move(0);
    move(0);
    move(1);
    move(0);
    step(0, code[2], captured[2]);
    step(1, code[3], captured[3]);
    move(1);
    move(0);
  endtask

  task automatic scan_dr_paused(input int width, input int first, input bit [255:0] data_in,
                                output bit [255:0] data_out);
    data_out = '0;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < first; i++) step(i == first - 1, data_in[i], data_out[i]);
    move(0);
    move(0);
    move(1);
    move(0);
    for (int i = first; i < width; i++) step(i == width - 1, data_in[i], data_out[i]);
    move(1);
    move(0);
  endtask

  // a data scan left in Pause-DR, and its Update-DR later; the update
  // acts at the third rising tck after the call's first falling one
  task automatic scan_dr_to_pause(input int width, input bit [255:0] data_in);
    bit unused;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < width; i++) step(i == width - 1, data_in[i], unused);
    move(0);
  endtask

  task automatic update_from_pause();
    move(1);
    move(1);
    move(0);
  endtask

  task automatic skip_shift(input bit instruction);
    move(1);
    if (instruction) move(1);
    move(0);
    move(1);
    move(1);
    move(0);
  endtask

endmodule
