# ============================================================
# cts.tcl    Channel partition clock tree and timing repair
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master {slow typ fast}
read_db $build/3_place.odb
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, at the leaves and
# along the trunk.
set cluster_size     8
set buffer_distance  100
set clock_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin      0.08

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -buf_list                 $clock_buffers \
  -apply_ndr none

# Port budgets move to the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_flow.sdc
estimate_parasitics -placement

report_timing_summary $reports/4_cts_pre_repair_timing.txt slow

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

# Buffer removal would undo the SRAM feed buffers.
repair_design
repair_timing -setup -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# Wire and port buffers that repair drops over the SRAM column move
# out to its full width, as at placement.
if {[catch {detailed_placement -max_displacement {1000 500}} message]} {
  write_db $build/4_cts_failed.odb
  error "detailed placement after the tree: $message"
}
optimize_mirroring
check_legal $reports/4_cts_legal.rpt
global_connect
check_supplies

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement

# Register clock arrivals, SRAM clock pins aside
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
set file [open $reports/4_cts_clock.txt w]
puts $file [format "%-8s %10s %10s %10s %10s %8s" corner min_ns mean_ns max_ns spread_ns sinks]
foreach corner {slow typ fast} {
  set arrivals {}
  dict for {pin corners} $clock_pins {
    if {[dict exists $corners $corner]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $file [format "%-8s %10.3f %10.3f %10.3f %10.3f %8d" $corner $low \
    [sta::time_sta_ui [dict get $clock_means $corner]] $high [expr {$high - $low}] [llength $arrivals]]
}
close $file
puts [read [open $reports/4_cts_clock.txt]]

report_timing_summary $reports/4_cts_timing.txt slow
set file [open $reports/4_cts_timing.txt a]
puts $file [format "hold_worst_slack_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
puts $file [format "hold_slow_slack_ns    %.3f" [sta::time_sta_ui [sta::worst_slack_scene slow min]]]
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/4_cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/4_cts_hold_paths.rpt
report_design_area

write_db $build/4_cts.odb
