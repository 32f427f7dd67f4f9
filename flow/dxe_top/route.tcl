# ============================================================
# route.tcl    Detailed routing from the saved global route
# ============================================================

# The global route and its repairs are a stage of their own
# (route_global.tcl), so that a detailed route restarts from
# route_global.odb without repeating them.

source flow/dxe_top/setup.tcl

read_backend_stage route_global
set ::clock_tree_built 1
read_top_sdc

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_route_adjustments


# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

set drc_report $build/reports/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# one more round where long wires broke a ratio again
if {[check_antennas -report_file $build/reports/route_antenna_first.rpt]} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

set antennas [check_antennas -report_file $build/reports/route_antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
}
set file [open $build/reports/route_summary.txt w]
puts $file [format "%-24s %8d" "drc markers" $markers]
puts $file [format "%-24s %8d" "antenna violations" $antennas]
close $file

check_placement -verbose
check_supplies 0
write_stage route
if {![design_is_routed]} {
  error "dxe_top has unrouted nets"
}

# Extraction comes after the database is written, because it drops
# the router's patches.
set_lef_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
