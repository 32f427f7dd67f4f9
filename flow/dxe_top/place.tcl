# ============================================================
# place.tcl    Placement, scan stitching, spares and decap
# ============================================================

source flow/dxe_top/setup.tcl

read_stage pdn
read_top_sdc
model_partition_latency

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Signals route on Metal1 to Metal5. Global routing plans Metal2 to
# Metal5 and leaves Metal1 to pin access.
set_routing_layers -signal Metal2-Metal5
set_route_adjustments

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

# the platform's dont-use cells
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# The timing-driven passes keep the buffers that their repair inserts.
# The pattern and frame ports are left to their own port buffers
# (below), which must meet the ports' nets unbuffered: with the
# partition's clock-tree views, the first pass buffered the net of
# ch0_pat_wdata[5], a port that also feeds the configuration decode.
set port_nets [get_nets {ch*_pat_* ch*_frm_*}]
set_dont_touch $port_nets
global_placement -density 0.60 -timing_driven -routability_driven
unset_dont_touch $port_nets

# ------------------------------------------------------------
# Log read data buffers
# ------------------------------------------------------------

# Each B_DOUT pin drives a buffer just past the halo below it. The
# pins carried up to 80 fF against the SRAM's 64 fF in run 017. Moving
# the b_dout registers to the pins instead doubled their nets' length
# (the registers feed both the drain and the BIST) and left the spine
# too congested to route (run 019, first attempt).
set read_buffers 0
foreach cell [get_cells -hierarchical *u_log?.u_macro] {
  set macro [$block findInst [get_full_name $cell]]
  set box   [$macro getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$macro findITerm "B_DOUT\[$bit\]"]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "[$macro getName]/B_DOUT\[$bit\] is not connected"
    }
    lassign [$pin getAvgXY] found px py
    if {$py - [$box yMin] < [$box yMax] - $py} {
      set y [expr {([$box yMin] - 10.0 * $dbu) / $dbu}]
    } else {
      set y [expr {([$box yMax] + 10.0 * $dbu) / $dbu}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$pin getNet] getName] \
      -location [list [expr {double($px) / $dbu}] $y] \
      -buffer_name "readbuf_$read_buffers" -net_name "readnet_$read_buffers"
    incr read_buffers
  }
}
if {$read_buffers != 128} {
  error "$read_buffers read data buffers, expected 128"
}
puts "log read data buffers at the macro pins: $read_buffers"

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

source flow/dxe_top/stitch.tcl

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Each pattern and frame port meets its partition pin through a top
# buffer in the row beside the partition's outer edge, so no partition
# input hangs on a bare top port (sign-off's port_buffers), and the
# top wire to the partition has a driver a few um from the pin.
set port_buffers 0
set shared_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ch[0-3]_(pat|frm)_} $name]} continue
  set net [$bterm getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dxe_channel"} { set target $iterm }
  }
  if {$target eq ""} {
    error "port $name does not reach its partition pin"
  }
  # A port that also feeds top logic (the configuration decode) has
  # all its loads behind the one buffer, and repair buffers the wire on.
  if {[llength [$net getITerms]] > 1} { incr shared_ports }
  set box [[$target getInst] getBBox]
  lassign [$target getAvgXY] found x y
  if {[[$target getInst] getOrient] eq "R0"} {
    set y [expr {[$box yMax] + round(5.0 * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round(6.0 * $dbu)}]
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name "portbuf_$port_buffers" -net_name "portnet_$port_buffers"
  incr port_buffers
}
puts "pattern and frame port buffers: $port_buffers, $shared_ports of them also drive top logic"

# Every other port but the clocks gets a buffer too (scan, drain, TAP,
# resets, stop): sign-off counted 149 more that met a register or a
# partition pin straight (run 012). buffer_ports passes over the nets
# marked here and over scan_mode, which the func constraints hold, so
# scan_mode's buffer is inserted as the pattern ports' are.
set edge_port_nets [get_nets {ch*_pat_* ch*_frm_*}]
set_dont_touch $edge_port_nets
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
unset_dont_touch $edge_port_nets

# Every port but the clocks meets one buffer and nothing else. An input
# that buffer_ports passed over (scan_mode, held by the func
# constraints, and scan_en in run 014) gets its buffer as the pattern
# ports do; an output left bare stops the stage.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {core_clk host_clk tck} || [$bterm getSigType] in {POWER GROUND}} continue
    set others 0
    set buffers 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { incr buffers } else { incr others }
    }
    if {$buffers != 1 || $others != 0} { lappend bare $bterm }
  }
  return $bare
}
set index 0
foreach bterm [bare_ports] {
  if {[$bterm getIoType] ne "INPUT"} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
    -buffer_name "portbuf_in_$index" -net_name "portnet_in_$index"
  puts "input [$bterm getName]: buffered apart"
  incr index
}
set bare [bare_ports]
if {[llength $bare] > 0} {
  set names {}
  foreach bterm [lrange $bare 0 9] { lappend names [$bterm getName] }
  error "[llength $bare] ports meet no single buffer: $names"
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

estimate_parasitics -placement
repair_design_all_modes
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal

# The logic is legalized before decap and spares are seeded beside it.
# Without this pass, a gate that legalization moved 1 mm along a
# channel ended outside every spare group's reach.
detailed_placement

# ------------------------------------------------------------
# Decap
# ------------------------------------------------------------

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# Decap cells are spread over the logic, one beside every n-th cell, and
# come to 4.0% of the standard-cell area at placement. The tree, repair
# and antenna cells add about a third to the cell area by the end (run
# 010 ended at 2.46% from 3.2% here), and 3% is the target at the end.
set logic {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend logic [$inst getName]
  }
}
set logic [lsort $logic]

set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
set decap_area   [expr {[$decap_master getWidth] * double([$decap_master getHeight]) / $dbu / $dbu}]
set decap_count  [expr {int(ceil(0.040 * [cell_area] / $decap_area))}]
set stride       [expr {max(1, [llength $logic] / $decap_count)}]
for {set index 0} {$index < $decap_count} {incr index} {
  set near [$block findInst [lindex $logic [expr {($index * $stride) % [llength $logic]}]]]
  set decap [odb::dbInst_create $block $decap_master "decap_$index"]
  $decap setLocation {*}[$near getLocation]
  $decap setPlacementStatus PLACED
}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Groups are seeded at logic cells until every cell is within 130 um of
# a seed, which leaves 20 um for legalization against the 150 um rule.
# The groups hold 1.9% of the instances at placement; the tree and
# repair add cells later (run 010 ended at 1.39% from 1.6% here), and
# 1.5% is the target at the end.
set spare_masters {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
}
set reach [expr {130.0 * $dbu}]

set seeds {}
foreach name $logic {
  lassign [[$block findInst $name] getLocation] x y
  set covered 0
  foreach seed $seeds {
    lassign $seed sx sy
    if {hypot($x - $sx, $y - $sy) <= $reach} { set covered 1; break }
  }
  if {!$covered} { lappend seeds [list $x $y] }
}

# The rows are seeded too, every 40 um along them, because the tree,
# port and repair buffers of the margins come after this stage (run
# 017: a cell 311 um from the nearest group at (333, 338)).
set logic_seeds [llength $seeds]
set step [expr {round(40.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set y [$box yMin]
    set covered 0
    foreach seed $seeds {
      lassign $seed sx sy
      if {hypot($x - $sx, $y - $sy) <= $reach} { set covered 1; break }
    }
    if {!$covered} { lappend seeds [list $x $y] }
  }
}
puts "spare groups: $logic_seeds at the logic, [expr {[llength $seeds] - $logic_seeds}] more along the rows"

# A group seeded at the logic holds all eight kinds of gate. A group
# along the rows holds four, the first or the second half of the list
# in turn, so that its neighbours hold the rest.
set instance_count [llength [$block getInsts]]
set spare_count    [expr {int(ceil(0.019 * $instance_count / (1 - 0.019)))}]
set group_size     [expr {max(8, int(ceil(double($spare_count) / [llength $seeds])))}]
set tie_master     [[ord::get_db] findMaster sg13g2_tielo]

set group 0
foreach seed $seeds {
  lassign $seed x y
  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L_LO] connect $tie_net
  if {$group < $logic_seeds} {
    set first 0
    set size  $group_size
  } else {
    set first [expr {4 * ($group % 2)}]
    set size  4
  }
  for {set index 0} {$index < $size} {incr index} {
    set master [[ord::get_db] findMaster [lindex $spare_masters [expr {($first + $index) % [llength $spare_masters]}]]]
    set spare [odb::dbInst_create $block $master "spare_${group}_$index"]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
  }
  incr group
}

# ------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------

# global_connect passes over dont_touch cells, so the spares are marked after it
global_connect
set_dont_touch [get_cells spare_*]
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_macros
check_supplies
estimate_parasitics -placement
check_endpoints

# every logic cell within 150 um of a spare group's centre
set centres {}
for {set index 0} {$index < $group} {incr index} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "spare_${index}_*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set farthest [expr {$farthest / $dbu}]
if {$farthest > 150.0} {
  write_db $build/placed_failed.odb
  error "a cell lies [format %.1f $farthest] um from the nearest spare group"
}

# spares against the instance count and decap against the cell area
set spares 0
set decaps 0
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr instances
  if {[string match spare_*_tie [$inst getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spares }
  if {[string match decap_* [$inst getName]]} { incr decaps }
}
if {$spares < 0.015 * $instances} {
  error "$spares spare cells are under 1.5% of $instances instances"
}
if {$decaps * $decap_area < 0.03 * [cell_area]} {
  error "decap is under 3% of the standard-cell area"
}

write_stage placed

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

set logic_area [cell_area]
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set all_cell_area [expr {$logic_area + $decaps * $decap_area}]

set report [open $build/reports/place_summary.txt w]
puts $report [format "%-32s %12.0f um2" "core area" $core_area]
puts $report [format "%-32s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-32s %12.1f %%" "utilization, cells and macros" \
  [expr {100.0 * ($all_cell_area + $macro_area) / $core_area}]]
puts $report [format "%-32s %12.1f %%" "utilization outside macros" \
  [expr {100.0 * $all_cell_area / ($core_area - $macro_area)}]]
puts $report [format "%-32s %12d" "standard-cell instances" $instances]
puts $report [format "%-32s %12.0f um2" "standard-cell area, no decap" $logic_area]
puts $report [format "%-32s %12d (%.2f%%)" "spare cells" $spares [expr {100.0 * $spares / $instances}]]
puts $report [format "%-32s %12d" "spare groups" $group]
puts $report [format "%-32s %12.1f um" "farthest cell from a group" $farthest]
puts $report [format "%-32s %12d (%.2f%% of cell area)" "decap cells" $decaps \
  [expr {100.0 * $decaps * $decap_area / $logic_area}]]
close $report

report_design_area
report_worst_slack -max
report_tns
report_wns
with_output_to_variable timing {
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout}
}
set file [open $build/reports/place_timing.rpt w]
puts $file $timing
close $file

# Congestion from a global route of the placed database, which is
# already written without it
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/place_congestion.rpt
