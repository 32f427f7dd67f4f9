# ============================================================
# floorplan.tcl    Die, partitions, log macros and pins
# ============================================================

source flow/dxe_top/setup.tcl

read_top_lefs
read_top_libs
read_verilog $build/synth.v
link_design dxe_top
source $platform/setRC.tcl
read_top_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Partition size from its abstract. The spine, the channel between the
# partitions of a row and the north and south margins are fixed, and the
# east and west margins follow from the 3:2 ratio.
set channel_master [[ord::get_db] findMaster dxe_channel]
set partition_width  [um [$channel_master getWidth]]
set partition_height [um [$channel_master getHeight]]

set spine_height   400.0
set channel_width   40.0
set margin_y        40.0

set die_height [expr {2 * $partition_height + $spine_height + 2 * $margin_y}]
set die_height [expr {ceil($die_height / 0.02) * 0.02}]
set die_width  [expr {1.5 * $die_height}]
set margin_x   [expr {($die_width - 2 * $partition_width - $channel_width) / 2}]
if {$margin_x < 100.0} {
  error "east and west margins of $margin_x um leave no room for the spine ends"
}

# The core stops 30 um inside the die, which leaves room for the supply
# ring between the core and the die edge.
set site_width  0.48
set row_height  3.78
set core_inset  30.0
set core_x0     [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y0     [expr {ceil($core_inset / $row_height) * $row_height}]
set core_rows   [expr {int(($die_height - 2 * $core_y0) / $row_height)}]
set core_sites  [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set core_x1     [expr {$core_x0 + $core_sites * $site_width}]
set core_y1     [expr {$core_y0 + $core_rows * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# Tracks on the cells' grid from Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

proc snap_x {x} { expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width} }
proc snap_y {y} { expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height} }

# The east column is set back to the site below, so the channel stays
# within 40 um (rounding to the nearest site made it 40.32 um up to run
# 017).
set west_x  [snap_x $margin_x]
set east_x  [expr {$west_x + $partition_width + floor($channel_width / $site_width) * $site_width}]
set south_y [snap_y $margin_y]
set north_y [snap_y [expr {$margin_y + $partition_height + $spine_height}]]

# The north row is placed R0 and the south row MX, so the outer edge of
# each partition (pat_ and frm_ pins) faces the die edge.
set partition_sites [dict create \
  u_ch0 [list $west_x $north_y R0] \
  u_ch1 [list $east_x $north_y R0] \
  u_ch2 [list $west_x $south_y MX] \
  u_ch3 [list $east_x $south_y MX]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dxe_channel"} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne [lsort [dict keys $partition_sites]]} {
  error "expected partitions u_ch0 to u_ch3, found: $partitions"
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

dict for {name site} $partition_sites {
  place_fixed [$block findInst $name] {*}$site
}

# ------------------------------------------------------------
# Fail log macros
# ------------------------------------------------------------

# The four macros share the spine, one between each pair of gaps. The
# gaps are centred on the west and east partitions' inner-edge pins and
# on the channel mouth, so nothing from a partition has to cross a macro.
set west_centre    [expr {$west_x + $partition_width / 2}]
set east_centre    [expr {$east_x + $partition_width / 2}]
set channel_centre [expr {$west_x + $partition_width + $channel_width / 2}]
set gap_pitch      [expr {$channel_centre - $west_centre}]
set log_centres [list \
  [expr {$west_centre - $gap_pitch / 2}] \
  [expr {($west_centre + $channel_centre) / 2}] \
  [expr {($channel_centre + $east_centre) / 2}] \
  [expr {$east_centre + $gap_pitch / 2}]]

# Macros sit against the north side of the spine, 30 um below the north
# partitions for the wires that pass between them. Their pins face south
# into the logic band.
set log_master [[ord::get_db] findMaster $sram_log]
set log_width  [um [$log_master getWidth]]
set log_height [um [$log_master getHeight]]
set spine_top  [expr {$north_y - 30.0}]
set log_y      [snap_y [expr {$spine_top - $log_height - $row_height / 2}]]

set logs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_log} {
    lappend logs [$inst getName]
  }
}
if {[llength $logs] != 4} {
  error "expected four $sram_log macros, found [llength $logs]"
}

# log word bits 32k to 32k+31 are in macro k, ordered west to east
set index 0
foreach name [lsort -dictionary $logs] {
  set x [snap_x [expr {[lindex $log_centres $index] - $log_width / 2}]]
  place_fixed [$block findInst $name] $x $log_y R0
  incr index
}

# Rows are cut around every macro, with a wider keep-out than a cell
# row along the log macros' pin edge.
cut_rows -halo_width_x 4.8 -halo_width_y 7.56

# The halo leaves no row between the north partitions' outer edge and
# the core's edge, and one row, two rows off, at the south partitions'.
# Each pattern and frame port needs a top buffer between the die edge
# and its partition pin, so a row is made back one row off each
# partition's outer edge, over the partition's width (2,613 buffers of
# 1.92 um, 63% of the row beside each partition).
set band_rows 0
foreach name [dict keys $partition_sites] {
  set box [[$block findInst $name] getBBox]
  set sites [expr {int(round([um [expr {[$box xMax] - [$box xMin]}]] / $site_width))}]
  if {[lindex [dict get $partition_sites $name] 2] eq "R0"} {
    set row_y [expr {[um [$box yMax]] + $row_height}]
    if {$row_y + $row_height > $core_y1 + 0.001} {
      error "no room for a buffer row above $name"
    }
  } else {
    set row_y [expr {[um [$box yMin]] - 2 * $row_height}]
    if {$row_y < $core_y0 - 0.001} {
      error "no room for a buffer row below $name"
    }
  }
  # the margin rows at that height give the site and orientation
  set taken 0
  set like ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != [dbu $row_y]} continue
    set like $row
    if {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set taken 1
    }
  }
  if {$taken} continue
  if {$like eq ""} {
    error "no margin row at [format %.2f $row_y] um to copy for $name"
  }
  odb::dbRow_create $block "ROW_band_$name" [$like getSite] [$box xMin] [dbu $row_y] \
    [$like getOrient] HORIZONTAL $sites [dbu $site_width]
  incr band_rows
}
puts "buffer rows beside the partitions' outer edges: $band_rows"

foreach name $logs {
  set box [[$block findInst $name] getBBox]
  set keepout [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [dbu 12.0]}] \
    [$box xMax] [$box yMin]]
}

# The channels between the partitions of a row are kept for routing and
# repeaters. A soft blockage keeps the global placer's logic out of them,
# and the legalizer may still put repair buffers there.
foreach row_y [list $south_y $north_y] {
  set channel [odb::dbBlockage_create $block [dbu [expr {$west_x + $partition_width}]] [dbu $row_y] \
    [dbu $east_x] [dbu [expr {$row_y + $partition_height}]]]
  $channel setSoft
}

check_macros

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Each channel's pattern and frame ports sit at the die edge right above
# the partition pin that they feed.
suppress_message PPL 70
set pin_length 1.0
set placed_ports {}

proc pin_layer {side} {
  expr {$side in {north south} ? "Metal2" : "Metal3"}
}

proc place_port {name side position} {
  global die_width die_height pin_length placed_ports
  switch $side {
    north { set location [list $position $die_height]; set size [list 0.26 $pin_length] }
    south { set location [list $position 0.0];          set size [list 0.26 $pin_length] }
    west  { set location [list 0.0 $position];          set size [list $pin_length 0.26] }
    east  { set location [list $die_width $position];   set size [list $pin_length 0.26] }
  }
  place_pin -pin_name $name -layer [pin_layer $side] -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
  lappend placed_ports $name
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ch([0-3])_(pat|frm)_} $name -> channel]} continue
  set partition [$block findInst u_ch$channel]
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $partition} { set target $iterm }
  }
  if {$target eq ""} {
    error "port $name does not reach partition u_ch$channel"
  }
  lassign [$target getAvgXY] found x y
  set side [expr {$channel < 2 ? "north" : "south"}]
  place_port $name $side [um $x]
}

# Ports in an edge group are spread evenly between two heights.
proc spread_ports {names side low high} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [expr {round($position / 0.42) * 0.42}]
    place_port $name $side $position
    incr index
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

set spine_low  [expr {$south_y + $partition_height}]
set spine_high $north_y
set spine_mid  [expr {($spine_low + $spine_high) / 2}]

# clocks and resets at the southwest corner, core_clk lowest
spread_ports {core_clk host_clk core_rst_n host_rst_n} west 40.0 80.0

# stop request, test access port and scan along the west end of the spine
spread_ports {sof_stop} west [expr {$spine_mid - 4.0}] [expr {$spine_mid + 4.0}]
spread_ports {tck tms tdi tdo trst_n} west [expr {$spine_mid + 10.0}] [expr {$spine_mid + 40.0}]
spread_ports [concat [ports_matching scan_en] [ports_matching scan_mode] \
  [ports_matching scan_in*] [ports_matching scan_out*]] west \
  [expr {$spine_low + 10.0}] [expr {$spine_mid - 10.0}]

# fail log drain along the east end of the spine
spread_ports [concat [ports_matching drain_ready] [ports_matching drain_valid] \
  [ports_matching drain_data*]] east [expr {$spine_low + 10.0}] [expr {$spine_high - 10.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# ------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------

# ABC's buffers go before placement; repair adds what timing needs.
set tie_low  [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
set tie_high [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 5 $tie_low
repair_tie_fanout -separation 5 $tie_high
remove_buffers

# repair_tie_fanout leaves its cells at their loads, some in the macro
# keep-outs. The placer sets every standard cell from scratch.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-24s %10.2f um" "partition width"  $partition_width]
puts $report [format "%-24s %10.2f um" "partition height" $partition_height]
puts $report [format "%-24s %10.2f um" "spine"            $spine_height]
puts $report [format "%-24s %10.2f um" "channel"          [expr {$east_x - $west_x - $partition_width}]]
puts $report [format "%-24s %10.2f um" "margin x"         $margin_x]
puts $report [format "%-24s %10.2f um" "margin y"         $margin_y]
puts $report [format "%-24s %10.2f um" "die width"        $die_width]
puts $report [format "%-24s %10.2f um" "die height"       $die_height]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-24s %10.2f %10.2f %10.2f %10.2f %s" [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
close $report

write_stage floorplan
