# ============================================================
# route.tcl    Channel partition global and detailed routing
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# With the placement adjustments (0.65, 0.5, 0.15, 0.15) the routed
# tree overflowed by 1,270 at the east ends of the SRAM channels,
# where every SRAM net turns into the logic. These lower ones give
# the channels a third more horizontal tracks.
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routing is not started on a tree whose setup miss exceeds this.
# The flow SDC bounds scan_en and scan_mode by set_max_delay from a
# budget that counts from the mean clock arrival, a bound that no
# sign-off mode times, so it is reported but does not stop the run.
set setup_floor -0.2

proc worst_setup {} {
  set register 0.0
  set scan 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[get_full_name [get_property $path startpoint]] in {scan_en scan_mode}} {
      set scan [expr {min($scan, $slack)}]
    } else {
      set register [expr {min($register, $slack)}]
    }
  }
  list $register $scan
}

estimate_parasitics -placement
lassign [worst_setup] tree_slack scan_slack
puts [format "setup after the clock tree: %.3f ns, scan enable bound %.3f ns" $tree_slack $scan_slack]
if {$tree_slack < $setup_floor} {
  error [format "setup slack %.3f ns after the clock tree is below %.2f ns" $tree_slack $setup_floor]
}

# ------------------------------------------------------------
# Decap
# ------------------------------------------------------------

# The tree and repair grow the cell area by about a fifth, which took
# the decap placed at placement from 3% to 2.5% in run 006. It is
# topped up here, above the target by the growth that the routed
# repair stages still bring, while the rows have room and before the
# router sees the cells.
source flow/common/spare_cells.tcl
lassign [top_up_decap_cells $decap_route_fraction decap_route] decap_added decap_reached
set file [open $reports/5_decap.txt w]
puts $file [format "decap_cells_added   %d" $decap_added]
puts $file [format "decap_share         %.4f" $decap_reached]
close $file
if {$decap_reached < $decap_route_fraction} {
  error [format "decap covers %.2f%% of the cell area after the top-up" [expr {100 * $decap_reached}]]
}

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

pin_access

# Without -allow_congestion the router stops on any overflow left
# after its iterations, so that the overflow report is the result.
utl::teeFileBegin $reports/5_global_route.txt
set congested [catch {
  global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $reports/5_congestion.rpt
} message]
utl::teeFileEnd
if {$congested} {
  write_db $build/5_global_failed.odb
  error "global route overflows: $message"
}

estimate_parasitics -global_routing
report_timing_summary $reports/5_global_timing.txt slow

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------

# A diode for an SRAM input belongs in that SRAM's channel, which the
# placement blockage keeps empty. The blockage has done its work by
# now, so it goes, and the legalizer may also shift a few neighbours
# of new diodes into the column's free rows.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_supplies
check_legal $reports/5_antenna_legal.rpt
write_db $build/5_global.odb

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

set drt_report $reports/5_route_drc.rpt
detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1

# One more round where long wires broke a ratio again
if {[check_antennas -report_file $reports/5_route_antenna_first.rpt]} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
set markers 0
if {[file exists $drt_report]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drt_report]]]]
}
set file [open $reports/5_route_summary.txt w]
puts $file "drc_markers         $markers"
puts $file "antenna_violations  $antennas"
close $file

report_design_area
write_db $build/5_route.odb
if {![design_is_routed]} {
  error "the partition has unrouted nets"
}

# Parasitics for the repair that follows, extracted only after the
# database is written, by the rules that sign-off uses
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_route.spef
