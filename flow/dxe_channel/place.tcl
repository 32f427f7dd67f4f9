# ============================================================
# place.tcl    Channel partition placement, scan, spares and decap
# ============================================================

source flow/common/session.tcl
source flow/common/scan_chains.tcl
source flow/common/spare_cells.tcl
source flow/common/macro_feeds.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master
read_db $build/2_pdn.odb
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The blocked column, on the core's west edge
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set column [$blockage getBBox]
  }
}

# ------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

stitch_scan_chains $scan_chains $reports/scan_chains.txt

# Timing repair inside global placement rebuffers the SRAM feeds and
# can join several SRAMs on one net again. Those are split anew, with
# each buffer at the mouth of its SRAM's channel.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mouth_x [$column xMax]
proc channel_mouth {sram} {
  global mouth_x row_height sram_channel_rows
  list $mouth_x [expr {[[$sram getBBox] yMin] - $sram_channel_rows * $row_height / 2}]
}
puts "SRAM feed buffers after global placement: [split_macro_nets sram_feed channel_mouth]"

# ------------------------------------------------------------
# Spare cells and repair
# ------------------------------------------------------------

set spare_groups [place_spare_groups $spare_pitch $spare_reach core_clk]

estimate_parasitics -placement
buffer_ports

repair_design
# Buffer removal would undo the SRAM feed buffers, which keep each
# channel's nets apart.
repair_timing -setup -skip_last_gasp -skip_buffer_removal

# ------------------------------------------------------------
# Legal placement and decap
# ------------------------------------------------------------

# Repair drops its port and wire buffers along the nets, some of them
# over the blocked column, from where they move up to its full width.
detailed_placement -max_displacement {1000 500}
optimize_mirroring
lassign [insert_decap_cells $decap_fraction] decap_cells decap_share

check_legal $reports/3_place_legal.rpt
check_supplies
check_grid

# ------------------------------------------------------------
# Timing and reports
# ------------------------------------------------------------

estimate_parasitics -placement
check_constraints $reports/3_place_check_setup.rpt
report_timing_summary $reports/3_place_timing.txt slow
set worst [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set file [open $reports/3_place_timing.txt a]
puts $file [format "setup_goal_ns         %.3f %s" $setup_goal [expr {$worst >= $setup_goal ? "met" : "missed"}]]
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/3_place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/3_place_hold_paths.rpt
report_design_area

set reach [spare_reach]
set usable 0
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap* $master] || [[$inst getMaster] isBlock]} continue
  incr instances
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    incr usable
  }
}
set file [open $reports/3_place_cells.txt w]
puts $file "instances        $instances"
puts $file "spare_groups     $spare_groups"
puts $file "spare_cells      $usable"
puts $file "spare_share      [format %.4f [expr {double($usable) / $instances}]]"
puts $file "spare_reach_um   $reach"
puts $file "decap_cells      $decap_cells"
puts $file "decap_share      [format %.4f $decap_share]"
close $file
if {$reach > $spare_reach} {
  error "a cell lies $reach um from the nearest spare-cell group"
}
if {$usable < $spare_fraction * $instances} {
  error "$usable spare cells are fewer than [expr {100 * $spare_fraction}]% of $instances instances"
}
if {$decap_share < $decap_fraction} {
  error "decap covers [format %.2f [expr {100 * $decap_share}]]% of the cell area"
}

write_db $build/3_place.odb

# ------------------------------------------------------------
# Congestion
# ------------------------------------------------------------

# A trial global route after the database is written, for its
# overflow alone
utl::teeFileBegin $reports/3_place_global_route.txt
global_route -verbose -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/3_place_congestion.rpt
report_wire_length -net * -global_route -summary
utl::teeFileEnd
