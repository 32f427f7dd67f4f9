# ============================================================
# dxe_channel_ports.sdc    Channel partition drivers, loads, budgets
# ============================================================

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

# The timing views are written without the clock driver, because
# write_timing_model would fold its delay into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# pat_ and frm_ come straight from the top ports over 40 um of top wire,
# with no top cell between (doc/constraints.rst, section 2.2), so the
# least delay is the top port's own, 0 ns. The other ports meet a
# register at the top.
set pattern_delay  {0.0 4.4}
set frame_delay    {0.0 4.8}
set register_delay [list 0.0 [expr {0.4 * $core_period}]]

# Pattern stream and captured frames
set_input_delay {*}$outside -min [lindex $pattern_delay 0] [get_ports pat_*]
set_input_delay {*}$outside -max [lindex $pattern_delay 1] [get_ports pat_*]
set_input_delay {*}$outside -min [lindex $frame_delay 0]   [get_ports frm_*]
set_input_delay {*}$outside -max [lindex $frame_delay 1]   [get_ports frm_*]

# Reset, configuration and BIST from top registers
set register_inputs [get_ports {core_rst_n cfg_* mbist_hold mbist_en mbist_men mbist_wen
                                mbist_ren mbist_addr* mbist_data mbist_clear}]
set_input_delay {*}$outside -min [lindex $register_delay 0] $register_inputs
set_input_delay {*}$outside -max [lindex $register_delay 1] $register_inputs

# Fail record, stop request and BIST result to top registers
set register_outputs [get_ports {fail_* sof_fail mbist_fail*}]
set_output_delay {*}$outside -min [lindex $register_delay 0] $register_outputs
set_output_delay {*}$outside -max [lindex $register_delay 1] $register_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min [lindex $register_delay 0] $scan_inputs
set_input_delay  {*}$outside -max [lindex $register_delay 1] $scan_inputs
set_output_delay {*}$outside -min [lindex $register_delay 0] [get_ports scan_out*]
set_output_delay {*}$outside -max [lindex $register_delay 1] [get_ports scan_out*]
