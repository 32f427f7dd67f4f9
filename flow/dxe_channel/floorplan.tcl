# ============================================================
# floorplan.tcl    Channel partition outline, SRAM column and pins
# ============================================================

source flow/common/session.tcl
source flow/common/macro_feeds.tcl
source flow/common/spare_cells.tcl
source $::env(SETTINGS)
set build $::env(BUILD)

read_libraries $sram_master
read_db $build/1_synth.odb
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics

# One tie cell for each tied pin, ahead of removing the synthesis
# buffers, which repair rebuilds at placement. Flip-flops without a
# reset have their reset pin tied high.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}
remove_buffers

# The new tie cells stand beside loads that are not placed yet. They
# are left to global placement, like every other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# ------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list {*}$core_margin \
                   [expr {$die_width - [lindex $core_margin 0]}] \
                   [expr {$die_height - [lindex $core_margin 1]}]]

# Tracks on the cells' pin grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------
# SRAM column
# ------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set pitch  [[$row getSite] getHeight]
set column_x [$core xMin]
set next_y   [$core yMin]

set srams [instances_of $sram_master]
if {[llength $srams] != $sram_count} {
  error "expected $sram_count $sram_master instances, found [llength $srams]"
}

# Bottom to top, each above a channel that its pins face.
foreach inst $srams {
  set y [expr {$next_y + $sram_channel_rows * $pitch}]
  $inst setOrient $sram_orientation
  $inst setLocation $column_x $y
  $inst setPlacementStatus FIRM
  set height [[$inst getMaster] getHeight]
  set next_y [expr {$y + int(ceil(double($height) / $pitch)) * $pitch}]
}
set column_right [ord::dbu_to_microns [[[lindex $srams 0] getBBox] xMax]]

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set corridor    [ord::microns_to_dbu $column_corridor]
set site        [$row getSite]
set column_edge [expr {[[[lindex $srams 0] getBBox] xMax] + $corridor}]
set column_edge [expr {[$core xMin] + int(ceil(double($column_edge - [$core xMin]) / [$site getWidth])) * [$site getWidth]}]

# One buffer for each SRAM on every net that reaches several, so that
# no net spans two channels
puts "SRAM feed buffers: [split_macro_nets sram_feed]"

# The SRAM pins' Liberty limits (0.595 ns slew, 64 fF on A_DOUT) can't
# be met by a wire from the column's mouth, about 400 um on average.
# Each signal pin gets its own buffer in the channel below it.
puts "SRAM pin buffers: [buffer_macro_pins sram_pin $srams sg13g2_buf_2 sg13g2_buf_4 $sram_pin_rows]"

# The pin buffers stand in the channels, out of reach of the spare
# groups on the open rows, so each channel gets groups of its own, on
# a row below the buffers', one every spare_pitch along the SRAM. They
# are numbered from 1000, apart from those placed later.
proc channel_rows {sram} {
  global block
  set box [$sram getBBox]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    lappend rows [list [$row_box yMin] $row]
  }
  lmap pair [lsort -integer -decreasing -index 0 $rows] { lindex $pair 1 }
}

set clock_net [[$block findBTerm core_clk] getNet]
set group 1000
foreach sram $srams {
  set box  [$sram getBBox]
  set row  [lindex [channel_rows $sram] $sram_spare_row]
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set step [ord::microns_to_dbu $spare_pitch]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    add_spare_group $group $x [[$row getBBox] yMin] $clock_net $row
    incr group
  }
}
puts "SRAM channel spare groups: [expr {$group - 1000}]"

# The strip above the column stays empty until routing, when hold
# repair puts delay cells there behind the write-data pins on the
# north edge (run 023: a hold cell 370 um from the nearest group). Its
# middle row gets groups of its own, one every strip_spare_pitch, so
# that every point of the strip lies within the spare reach of one.
set column_top [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] yMax }]]
set strip_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $column_top || [$row_box xMin] >= $column_edge} continue
  lappend strip_rows [list [$row_box yMin] $row]
}
set strip_rows [lmap pair [lsort -integer -index 0 $strip_rows] { lindex $pair 1 }]
if {![llength $strip_rows]} {
  error "no rows in the strip above the SRAM column"
}
set row  [lindex $strip_rows [expr {[llength $strip_rows] / 2}]]
set site_width [[$row getSite] getWidth]
set origin [[$row getBBox] xMin]
set step [ord::microns_to_dbu $strip_spare_pitch]
set strip_first $group
for {set x [expr {[$core xMin] + $step / 2}]} {$x < $column_edge} {incr x $step} {
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  add_spare_group $group $x [[$row getBBox] yMin] $clock_net $row
  incr group
}
puts "strip spare groups: [expr {$group - $strip_first}] on the row at\
  [ord::dbu_to_microns [[$row getBBox] yMin]] um"

# Nothing below Metal5 crosses an SRAM, and Metal5 runs east to west,
# so a net between two channels must go round the column. Hard
# blockages keep every other cell out of the column, its channels and
# the strip above it, so that each channel carries only its own SRAM's
# nets in from the east. They end in a corridor east of the column,
# which carries those nets north and south. In the rows of the pin
# buffers and channel spares they cover only the gaps between those
# cells, since the legalizer counts a fixed cell under a blockage as
# out of its rows, and lets other cells into a soft one.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [expr {[$box xMin] + [spare_width [$inst getMaster]]}]]
}
set bottom  [$core yMin]
set blocked 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set row_box [$row getBBox]
  if {[$row_box xMin] >= $column_edge || ![dict exists $occupied [$row_box yMin]]} continue
  if {[$row_box yMin] > $bottom} {
    odb::dbBlockage_create $block [$core xMin] $bottom $column_edge [$row_box yMin]
    incr blocked
  }
  set cursor [$core xMin]
  foreach span [lsort -integer -index 0 [dict get $occupied [$row_box yMin]]] {
    lassign $span left right
    if {$left > $cursor} {
      odb::dbBlockage_create $block $cursor [$row_box yMin] $left [$row_box yMax]
      incr blocked
    }
    set cursor [expr {max($cursor, $right)}]
  }
  if {$cursor < $column_edge} {
    odb::dbBlockage_create $block $cursor [$row_box yMin] $column_edge [$row_box yMax]
    incr blocked
  }
  set bottom [$row_box yMax]
}
odb::dbBlockage_create $block [$core xMin] $bottom $column_edge [$core yMax]
puts "column blockages: [incr blocked]"

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

proc place_pin_row {ports edge from to {pitch 0} {layers {}}} {
  global die_height pin_layer
  if {![llength $layers]} {
    set layers [list $pin_layer]
  }
  set count [llength $ports]
  set track 0.48
  if {$pitch == 0} {
    set pitch [expr {floor(($to - $from) / $count / $track) * $track}]
  }
  set start [expr {round(($from + ($to - $from - ($count - 1) * $pitch) / 2.0) / $track) * $track}]
  set y [expr {$edge eq "north" ? $die_height - 0.5 : 0.5}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location [list $start $y] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set start [expr {$start + $pitch}]
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [names_of [get_ports $pattern]]]
  }
  return $names
}

# Write data above the SRAM column, command and frames above the logic
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set write_ports   [port_names {pat_wdata* pat_wmask*}]
set command_ports [lsearch -all -inline -not -regexp [port_names pat_*] {^pat_w(data|mask)}]
place_pin_row $write_ports north $core_left $column_right
place_pin_row [concat $command_ports [port_names {frm_data* frm_dbi* frm_valid}]] north \
  [expr {$column_right + $sram_halo}] $core_right

# Inner edge, centred on core_clk, alternating between two layers for
# pin access at the tight pitch
set centre [expr {round($die_width / 2.0 / 0.48) * 0.48}]
set west_ports [port_names {scan_en scan_mode scan_in* scan_out* mbist_* cfg_* core_rst_n}]
set east_ports [port_names {sof_fail fail_valid fail_compared fail_dq* fail_record*}]
set west_width [expr {[llength $west_ports] * $inner_pin_pitch}]
set east_width [expr {[llength $east_ports] * $inner_pin_pitch}]
place_pin_row $west_ports south [expr {$centre - $west_width - $inner_pin_pitch / 2}] \
  [expr {$centre - $inner_pin_pitch / 2}] $inner_pin_pitch $inner_pin_layers
place_pin_row core_clk south $centre $centre
place_pin_row $east_ports south [expr {$centre + $inner_pin_pitch / 2}] \
  [expr {$centre + $east_width + $inner_pin_pitch / 2}] $inner_pin_pitch $inner_pin_layers

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a pin: [join [lrange $unplaced 0 9] { }]"
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_macros
report_design_area
write_db $build/2_floorplan.odb
