# ============================================================
# finish.tcl    Channel partition filler cells and final database
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master
read_db $build/5_guard.odb

# ------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------

# Plain fill only. The decap went in before detailed routing, and
# decap added now can break Metal1 spacing to the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_legal $reports/6_final_legal.rpt
check_supplies
check_grid

# ------------------------------------------------------------
# Net names
# ------------------------------------------------------------

# The SRAM feed buffers and their output nets share names, which a
# Verilog module can't hold, so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from their instances: $renamed"

# ------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------

# Timing reads the extraction back from its SPEF, which the views use
# too.
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set file [open $reports/6_final_timing.txt w]
foreach corner {slow fast} {
  puts $file [format "%-5s setup_worst_slack_ns  %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "%-5s setup_tns_ns          %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $file [format "%-5s hold_worst_slack_ns   %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $file [format "%-5s hold_tns_ns           %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
close $file
puts [read [open $reports/6_final_timing.txt]]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/6_final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/6_final_hold_paths.rpt
report_design_area
