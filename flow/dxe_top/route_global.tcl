# ============================================================
# route_global.tcl    Antenna cells, global route and its repairs
# ============================================================

source flow/dxe_top/setup.tcl

read_backend_stage cts
set ::clock_tree_built 1
read_top_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_route_adjustments

# ------------------------------------------------------------
# Antenna cells at the partitions
# ------------------------------------------------------------

# The partitions' abstract states no gate area, so the router's
# antenna check can't see the gates behind their input pins, nor the
# missing diffusion behind their outputs. A diode is placed beside
# every partition input pin and beside every gate that a partition
# output drives, before the global route.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width  [$diode_master getWidth]
set row_height   [$diode_master getHeight]

proc add_diode {name net x y} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# Pattern and frame pins are driven by their port buffers, in the row
# beside each partition's outer edge, and need no diode. Any other
# input pin with no row within 10 um gets none and is counted: a diode
# legalized hundreds of um away overflowed the 40 um margin in run 009
# (29,031 overflow, all on pattern and frame nets, before the rows and
# port buffers).
set reach [expr {round(10.0 * $dbu)}]
proc row_near {x y} {
  global block reach
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
        $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set pin_diodes  0
set pins_bare   0
set pins_buffered 0
set gate_diodes 0
set gates_seen  [dict create]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dxe_channel"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    if {[$iterm isInputSignal]} {
      # A pattern or frame pin is driven by its port buffer a few um
      # away, whose diffusion guards the partition's gates.
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match portbuf_* [[$other getInst] getName]]} { set driven 1 }
      }
      if {$driven} {
        incr pins_buffered
        continue
      }
      # just outside the partition edge nearest the pin
      lassign [$iterm getAvgXY] found x y
      set to_west  [expr {$x - [$box xMin]}]
      set to_east  [expr {[$box xMax] - $x}]
      set to_south [expr {$y - [$box yMin]}]
      set to_north [expr {[$box yMax] - $y}]
      set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
      if {$nearest == $to_south} {
        set y [expr {[$box yMin] - 2 * $row_height}]
      } elseif {$nearest == $to_north} {
        set y [expr {[$box yMax] + $row_height}]
      } elseif {$nearest == $to_west} {
        set x [expr {[$box xMin] - 2 * $diode_width}]
      } else {
        set x [expr {[$box xMax] + $diode_width}]
      }
      if {![row_near $x $y]} {
        incr pins_bare
        continue
      }
      add_diode "antenna_pin_$pin_diodes" $net $x $y
      incr pin_diodes
      continue
    }

    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      set key [$inst getName]/[[$load getMTerm] getName]
      if {[dict exists $gates_seen $key]} continue
      dict set gates_seen $key 1
      lassign [$inst getLocation] x y
      add_diode "antenna_gate_$gate_diodes" $net $x $y
      incr gate_diodes
    }
  }
}
puts "antenna cells: $pin_diodes at partition inputs ($pins_bare inputs without a row beside them, $pins_buffered driven by port buffers), $gate_diodes at gates driven by partitions"

global_connect
detailed_placement
check_placement -verbose

set file [open $build/reports/route_partition_diodes.txt w]
puts $file [format "%-32s %6d" "diodes at partition inputs" $pin_diodes]
puts $file [format "%-32s %6d" "inputs with no row beside them" $pins_bare]
puts $file [format "%-32s %6d" "inputs driven by port buffers" $pins_buffered]
puts $file [format "%-32s %6d" "diodes at driven gates" $gate_diodes]
close $file

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

pin_access

# Without -allow_congestion the router stops on any overflow left
# after its iterations, and the congestion report is the result.
utl::teeFileBegin $build/reports/route_global.txt
set congested [catch {
  global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $build/reports/route_congestion.rpt
} message]
utl::teeFileEnd
if {$congested} {
  write_stage route_global_failed
  error "global route overflows: $message"
}

estimate_parasitics -global_routing
set file [open $build/reports/route_global_timing.txt w]
foreach corner {slow fast} {
  puts $file [format "%-5s setup_worst_slack_ns  %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "%-5s hold_worst_slack_ns   %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
close $file
puts [read [open $build/reports/route_global_timing.txt]]

# ------------------------------------------------------------
# Repair on the global route
# ------------------------------------------------------------

# Hold is repaired here, ahead of the detailed route. Repaired after it
# (run 009), 466 hold buffers left the router's incremental passes
# without an end, and then without access points at pins near them
# (DRT-1231). The global route's parasitics read hold about 0.07 ns
# better than the scaled extraction did in run 009 (route stage -0.075 ns
# fast, eco stage -0.148 ns fast on the same database), so the margin
# is wider than the eco stage's.
set hold_margin 0.12
global_route -start_incremental
repair_design_all_modes
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Setup with scan_en low, as sign-off times func. In run 010 the
# extraction read a log write path (weak drivers on wires of 0.26 to
# 0.32 pF) 1.9 ns short, which the global route's estimate had hidden
# under scan_en; the margin covers that estimate's optimism.
set setup_margin 0.3
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_en]
# then setup as mbist times it, with port B of the log macros on core_clk
repair_in_mbist -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
# and the reset trees as scan_shift times them
repair_in_shift -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_setup.rpt
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing

# As after the tree, the nets between the edge pins and the partitions
# get no hold buffers: the port buffers fill most of the one row there.
set edge_nets [edge_port_nets]
set_dont_touch $edge_nets
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
repair_in_mbist -hold -hold_margin $hold_margin -skip_buffer_removal
unset_dont_touch $edge_nets
slow_edge_port_buffers $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
set file [open $build/reports/route_global_timing.txt a]
puts $file "after repair_design, setup repair with scan_en 0 (margin $setup_margin ns) and hold repair (margin $hold_margin ns)"
foreach corner {slow fast} {
  puts $file [format "%-5s setup_worst_slack_ns  %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "%-5s hold_worst_slack_ns   %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
set_case_analysis 0 [get_ports scan_en]
puts $file [format "%-5s setup_worst_slack_ns  %8.3f  (scan_en 0)" slow [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
unset_case_analysis [get_ports scan_en]
puts $file [format "%-5s setup_worst_slack_ns  %8.3f  (scan_mode 1, scan_en 1)" slow [shift_setup_slack]]
close $file
puts [read [open $build/reports/route_global_timing.txt]]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/route_global_hold_paths.rpt

# ------------------------------------------------------------
# Antenna cells at the log macros
# ------------------------------------------------------------

# The macro's LEF gives each input its gate area but not the macro's
# own wire behind the pin, which takes up to 41% of the ratio, so
# repair_antennas leaves nets over the limit that the GDS shows. Those
# inputs get their diodes in the antenna stage (antenna.tcl), which
# counts the wire that the LEF states behind each pin
# (ANTENNAPARTIALMETALAREA), on the routed database. Placed here, a
# diode at every input (1,248) or at every input driven from 50 um or
# more away (527) stalled the eco stage's detailed route at u_log2's
# corners (run 028: 124 violations after the ninth iteration, and after
# the tenth and eleventh, of 20 minutes each on one thread).

# ------------------------------------------------------------
# Antennas of the top's own nets
# ------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
write_stage route_global
