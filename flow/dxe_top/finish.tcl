# ============================================================
# finish.tcl    Filler cells, final database and parasitics
# ============================================================

source flow/dxe_top/setup.tcl

read_backend_stage antenna

set block [ord::get_db_block]

# ------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------

# Plain fill only. The decap went in before routing, and decap added
# now can break Metal1 spacing to the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------
# Net names
# ------------------------------------------------------------

# Repair buffers and their output nets can share a name, which a
# Verilog module can't hold, so such a net takes a suffix.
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
# Database, DEF and netlist
# ------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------

set ::clock_tree_built 1
read_top_sdc
set_lef_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set file [open $build/reports/final_timing.txt w]
foreach corner {slow fast} {
  puts $file [format "%-5s setup_worst_slack_ns  %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "%-5s setup_tns_ns          %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $file [format "%-5s hold_worst_slack_ns   %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $file [format "%-5s hold_tns_ns           %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
close $file
puts [read [open $build/reports/final_timing.txt]]

source flow/dxe_top/clock_report.tcl
write_clock_report $build/reports/final_clock.txt

report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build/reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/final_hold_paths.rpt
report_design_area
