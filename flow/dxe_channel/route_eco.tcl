# ============================================================
# route_eco.tcl    Channel partition hold repair on the routed wires
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The hold margin covers the difference between this extraction and
# sign-off's minimum-RC one at the fast corner.
set hold_margin 0.1
set drt_report  $reports/5_eco_drc.rpt

proc slack_summary {label} {
  set line [format "%-8s hold slow %7.3f  fast %7.3f  setup slow %7.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
  puts $line
  return $line
}

# ------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------

# Placement estimates misjudged the long nets: the fanout chains of
# buf_1 on wide selects came out slower once routed, and the wires
# between the SRAM pins and the channel mouths broke the pins' limits.
estimate_parasitics -placement
read_spef $build/5_route.spef
set before [slack_summary before]
global_route -start_incremental

set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The SRAM pins' own slew and load limits are met by buffers beside
# them, in the channels that are open to cells from the route stage on.
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
detailed_placement -max_displacement {1000 500}
optimize_mirroring

# Every net at a new, moved or resized cell loses its wires and is
# routed anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again after repair: [dict size $touched]"
global_route -end_incremental
global_connect

detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------

# Rerouted long nets can break a ratio again. After detailed routing
# a repair takes one iteration, and each round routes again.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
  if {!$antennas} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  global_connect
  detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_legal $reports/5_eco_legal.rpt
check_supplies
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
set markers 0
if {[file exists $drt_report]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drt_report]]]]
}
report_design_area
write_db $build/5_eco.odb
if {![design_is_routed]} {
  error "the partition has unrouted nets"
}

# Extraction only after the database is written, because it drops the
# router's patches
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef $build/5_eco.spef
set after [slack_summary after]
set file [open $reports/5_eco_summary.txt w]
puts $file $before
puts $file $after
puts $file "drc_markers         $markers"
puts $file "antenna_violations  $antennas"
close $file
