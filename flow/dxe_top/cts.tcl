# ============================================================
# cts.tcl    Clock trees and timing repair of dxe_top
# ============================================================

source flow/dxe_top/setup.tcl

read_backend_stage placed
read_top_sdc

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# The partitions' clock pins carry their internal insertion delay as
# a clock tree path in their Liberty view. The tree builder reads it,
# drives those pins early by that much and delays the register tree of
# the top to meet the partitions' flops.
set cluster_size    8
set buffer_distance 300
set clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The spare cells' tie nets are no clocks, but dont_touch would stop
# the tree builder on any spare it passes, so the mark is lifted here
# and set again before the database is written.
unset_dont_touch [get_cells spare_*]

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -buf_list                 $clock_buffers \
  -apply_ndr                none

# The tree builder clones a clock gate or clock mux that drives both
# macros and registers, one copy for each kind. In run 010 the copy of
# u_log1's port B clock mux came without its A1 input, which left the
# log macro's port B without core_clk in memory BIST (sign-off: structure,
# equiv, rtl and the tap_bist gate-level run failed). Each copy's
# inputs are checked against its original's and joined where missing.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} continue
  set original [[ord::get_db_block] findInst $original_name]
  if {$original eq "NULL"} {
    error "clock tree copy [$inst getName] has no original $original_name"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set net [[$original findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock tree copy [$inst getName]: $pin is open on the original too"
    }
    $iterm connect $net
    puts "clock tree copy [$inst getName]: $pin joined to [$net getName]"
    incr joined
  }
}
puts "clock tree copies: $joined open inputs joined"

set ::clock_tree_built 1
read_top_sdc
estimate_parasitics -placement

source flow/dxe_top/clock_report.tcl
write_clock_report $build/reports/cts_clock_pre_repair.txt

utl::teeFileBegin $build/reports/cts_pre_repair.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 3
utl::teeFileEnd

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

set hold_margin 0.08

repair_design
# Setup is repaired as sign-off times func, with scan_en low. Left free,
# scan_en into the scan enables is the worst path and the repair spends
# itself on it (run 010), while a functional path 1.9 ns short went
# unrepaired to the routed database.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_en]

# The pattern and frame nets run 40 um from the die edge to the
# partitions' outer pins, where no row lies, so a hold buffer on them
# cannot be legalized anywhere near (DPL-0036 on 698 of the first
# tree's 2,972 hold buffers). Their hold rests on the tree, which must
# clock the partitions no later than the top's flip-flops, and the
# repair leaves them alone.
set edge_nets [get_nets {ch*_pat_* ch*_frm_*}]
set_dont_touch $edge_nets
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
unset_dont_touch $edge_nets

if {[catch {detailed_placement} message]} {
  write_stage cts_failed
  error "detailed placement after the tree: $message"
}
optimize_mirroring
check_placement -verbose
global_connect
set_dont_touch [get_cells spare_*]

check_macros
check_supplies 0
check_endpoints

write_stage cts

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
write_clock_report $build/reports/cts_clock.txt

set file [open $build/reports/cts_timing.txt w]
foreach corner {slow fast} {
  puts $file [format "%-5s setup_worst_slack_ns  %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "%-5s setup_tns_ns          %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $file [format "%-5s hold_worst_slack_ns   %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $file [format "%-5s hold_tns_ns           %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
close $file
puts [read [open $build/reports/cts_timing.txt]]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $build/reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/cts_hold_paths.rpt
report_design_area
