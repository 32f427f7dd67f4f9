# ============================================================
# dxe_top_modes.tcl    dxe_top constraints shared by every mode
# ============================================================

# The mode file sets top_mode (func, scan_shift or mbist) and sources
# this file. The file can be read again after the clock tree is built.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

if {$top_mode eq "scan_shift"} {
  set core_period       40.0
  set host_period       40.0
  set core_setup_margin 1.2
  set host_setup_margin 1.2
} else {
  set core_period       8.569
  set host_period       20.0
  set core_setup_margin 0.258
  set host_setup_margin 0.6
}
set tck_period       40.0
set tck_setup_margin 1.2

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup $host_setup_margin [get_clocks host_clk]
set_clock_uncertainty -setup $tck_setup_margin  [get_clocks tck]
set_clock_uncertainty -hold  0.05               [get_clocks {core_clk host_clk tck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Mode selection
# ------------------------------------------------------------

# Select pin of the clock mux that feeds B_CLK and B_BIST_CLK of each
# fail log macro, found through the wrapper's instance names.
set log_clock_select {}
foreach cell [get_cells -hierarchical *u_b_clk_mux?u_cell] {
  lappend log_clock_select [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == S"]
}

# scan_en is left free outside shift, so that the shift paths are also
# timed at the core period and get hold repair in the flow, which reads
# the func constraints.
if {$top_mode eq "func"} {
  # scan_mode is low in functional operation, which selects the
  # synchronized resets and the functional clock gate enables
  set_case_analysis 0 [get_ports scan_mode]

  # The log macros' port B runs on host_clk in functional operation, so
  # the BIST controller keeps the mux select low outside mbist.
  set_case_analysis 0 $log_clock_select
}

if {$top_mode eq "mbist"} {
  # scan_mode is low in memory BIST as in functional operation
  set_case_analysis 0 [get_ports scan_mode]

  # BIST reads and writes both ports of each log macro on core_clk, so
  # the BIST controller holds the mux select high for the whole run.
  set_case_analysis 1 $log_clock_select
}

if {$top_mode eq "scan_shift"} {
  # Shift mode: every scan flop takes SCD, and the functional paths from
  # the ports into the registers are blocked.
  set_case_analysis 1 [get_ports scan_en]

  # scan_mode is high for the whole test, which bypasses the reset
  # synchronizers and enables every clock gate
  set_case_analysis 1 [get_ports scan_mode]

  # The tester holds core_rst_n and host_rst_n high from the start of
  # a load to the end of its unload, and pulses them, if at all, only
  # in capture cycles with scan_en low. The reset trees then carry no
  # transition in shift. The 8.5 ns bound from each port stands in func
  # and mbist.
  set_case_analysis 1 [get_ports {core_rst_n host_rst_n}]

  # Port B stays on host_clk in shift, so that the two host_clk chains
  # never see core_clk. The mux select must be held low while scan_mode
  # is high.
  set_case_analysis 0 $log_clock_select
}

# ------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------

# The timing views are written without the clock drivers, because
# write_timing_model would fold their delay into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk host_clk tck}]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal edge before it.
set core_reference [at_mean_arrival core_clk]
set host_reference [at_mean_arrival host_clk]
set tck_reference  [at_mean_arrival tck]

set core_outside [expr {0.4 * $core_period}]
set host_outside [expr {0.4 * $host_period}]
set tck_outside  [expr {0.4 * $tck_period}]

if {$top_mode eq "scan_shift"} {
  set pattern_budget $core_outside
  set frame_budget   $core_outside
  set stop_budget    $core_outside
  set drain_budget   $host_outside
} else {
  set pattern_budget 3.9
  set frame_budget   4.3
  set stop_budget    3.4
  set drain_budget   9.0
}

# pattern streams and captured frames
set pattern_ports [get_ports {ch*_pat_*}]
set frame_ports   [get_ports {ch*_frm_*}]
set_input_delay {*}$core_reference -min 0.0             $pattern_ports
set_input_delay {*}$core_reference -max $pattern_budget $pattern_ports
set_input_delay {*}$core_reference -min 0.0             $frame_ports
set_input_delay {*}$core_reference -max $frame_budget   $frame_ports

# stop on fail
set_output_delay {*}$core_reference -min 0.0          [get_ports sof_stop]
set_output_delay {*}$core_reference -max $stop_budget [get_ports sof_stop]

# fail log drain
set_input_delay  {*}$host_reference -min 0.0           [get_ports drain_ready]
set_input_delay  {*}$host_reference -max $drain_budget [get_ports drain_ready]
set_output_delay {*}$host_reference -min 0.0           [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$host_reference -max $drain_budget [get_ports {drain_valid drain_data[*]}]

# test access port
set_input_delay  {*}$tck_reference -min 0.0          [get_ports {tms tdi}]
set_input_delay  {*}$tck_reference -max $tck_outside [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -min 0.0          [get_ports tdo]
set_output_delay {*}$tck_reference -max $tck_outside [get_ports tdo]

# The partition chains (scan bits 0 to 31) and top chains 0 to 5 (bits
# 32 to 37) shift on core_clk, top chains 6 and 7 (bits 38, 39) on host_clk.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 38} {incr bit} {
  lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set host_scan_in  [get_ports {scan_in[38] scan_in[39]}]
set host_scan_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay  {*}$core_reference -min 0.0           $core_scan_in
set_input_delay  {*}$core_reference -max $core_outside $core_scan_in
set_input_delay  {*}$host_reference -min 0.0           $host_scan_in
set_input_delay  {*}$host_reference -max $host_outside $host_scan_in
set_output_delay {*}$core_reference -min 0.0           $core_scan_out
set_output_delay {*}$core_reference -max $core_outside $core_scan_out
set_output_delay {*}$host_reference -min 0.0           $host_scan_out
set_output_delay {*}$host_reference -max $host_outside $host_scan_out

# scan_en and scan_mode are timed on core_clk. Their paths into the
# host_clk flops are held by the core to host crossing bound below.
set_input_delay {*}$core_reference -min 0.0           [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_reference -max $core_outside [get_ports {scan_en scan_mode}]

# Resets carry no budget of their own. They are bounded below by a
# maximum delay from the port.
set_input_delay {*}$core_reference 0.0 [get_ports core_rst_n]
set_input_delay {*}$host_reference 0.0 [get_ports host_rst_n]
set_input_delay {*}$tck_reference  0.0 [get_ports trst_n]

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------

# core_rst_n is asserted asynchronously and released through the core
# reset synchronizer, so it is bounded like a crossing with no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# host_rst_n is asserted asynchronously and released through the host
# reset synchronizer, so it is bounded like a crossing with no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# trst_n resets the test access port asynchronously and is released
# while tck is stopped, so it is bounded with no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------

# Log write pointer, reset handshake and records into the drain: Gray
# code and two-stage synchronizers, bounded to the core period.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Log read pointer and reset handshake back to the writer: Gray code and
# two-stage synchronizers, bounded to the core period.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# TAP read registers copied from the core domain after an update, held
# stable for six TCK cycles before capture.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# TAP requests into the core domain through two-stage synchronizers
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# ------------------------------------------------------------
# Log macro port B in memory BIST
# ------------------------------------------------------------

# In memory BIST each log macro takes port B from its BIST pins
# (B_BIST_MEN, B_BIST_REN, B_BIST_ADDR) on core_clk and ignores B_MEN,
# B_REN and B_ADDR, and the host_clk drain that drives them is stopped
# before BIST starts. The macros' setup and hold checks of those pins
# are disabled in mbist only; in func they are the drain's read port,
# timed on host_clk. A false path would leave the host_clk to core_clk
# crossing unbounded, and the 8.5 ns bound cannot hold from drain_ready,
# whose 9 ns host budget alone exceeds it.
if {$top_mode eq "mbist"} {
  set port_b_ignored {B_MEN B_REN}
  for {set bit 0} {$bit < 9} {incr bit} { lappend port_b_ignored "B_ADDR\[$bit\]" }
  set log_macros [get_cells -hierarchical *u_log?.u_macro]
  if {[llength $log_macros] != 4} {
    error "expected four log macros, found [llength $log_macros]"
  }
  foreach pin $port_b_ignored {
    # ignored by the macro in memory BIST, see above
    set_disable_timing -from B_CLK -to $pin $log_macros
  }
}
