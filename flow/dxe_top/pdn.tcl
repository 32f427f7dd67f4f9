# ============================================================
# pdn.tcl    Supply ring, straps and macro connections
# ============================================================

source flow/dxe_top/setup.tcl

read_stage scan

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Top grid
# ------------------------------------------------------------

# The ring lies between the core and the die edge, and the taps from the
# chip grid land on its TopMetal2 sides along the north and south edges.
# TopMetal1 carries the current north to south through the margins, the
# channels and the spine, and TopMetal2 takes it east to west over the
# partitions. TopMetal1 sets the drop, so it is as dense as the 70%
# density limit allows beside the ring. The stacks from Metal1 to
# TopMetal1 are two cuts wide, to keep most Metal2 and Metal4 tracks
# under a strap free.
define_pdn_grid -name top -voltage_domains CORE

# The kit's TM2.bR wants 5 um beside a TopMetal2 line wider than 5 um
# over a run of more than 50 um, so the rails of the ring are 5 um
# apart. At 10 um wide they still fit in the 30 um between core and die.
add_pdn_ring   -grid top -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 2.0
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 9.0  -pitch 30.0 -offset 10.0 \
  -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 32.0 -offset 5.0 \
  -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

# Each partition's supply pins are its TopMetal1 straps. The top's
# TopMetal2 crosses them, and only the vias are added here.
define_pdn_grid -name partition -macro -cells dxe_channel -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------
# Fail log macros
# ------------------------------------------------------------

# VDD!, VDDARRAY! and VSS! run north to south on Metal4. Metal5 straps
# cross them and reach the top's TopMetal1 above. Metal5 is the only
# signal layer over the macros, so the straps take a sixth of it.
#
# The straps span the supply pins alone. Drawn over the macro boundary,
# they put a TopVia1 array on a TopMetal1 strap that straddled the edge,
# 0.18 um from the top's stack on a Metal1 rail beside the halo (TV1.b,
# u_log3 in run 017).
define_pdn_grid -name log -macro -cells $sram_log -grid_over_pg_pins
add_pdn_stripe  -grid log -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid log -layers {Metal4 Metal5}
add_pdn_connect -grid log -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------

# Three taps a rail on each of the north and south ring sides: in the
# west and east margins and at the mouth of the channel between the
# partitions, where TopMetal1 runs south from the ring. Each tap is a
# block pin on the ring, so that the grid is fed only there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]

set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dxe_channel"} { lappend partition_boxes [$inst getBBox] }
}
set west_edge  [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east_edge  [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set core       [$block getCoreArea]
set tap_x [list \
  [expr {([$core xMin] + $west_edge) / 2}] \
  [expr {([$core xMax] + $east_edge) / 2}] \
  [expr {([$core xMin] + [$core xMax]) / 2}]]

set taps [open $build/reports/supply_taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ring_sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_layer} continue
      if {[$box getDX] < [$core dx]} continue
      lappend ring_sides [list [$box yMin] [$box yMax]]
    }
  }
  set ring_sides [lsort -integer -index 0 $ring_sides]
  if {[llength $ring_sides] < 2} {
    error "no TopMetal2 ring found on $net_name"
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach side [list [lindex $ring_sides 0] [lindex $ring_sides end]] {
    lassign $side y0 y1
    foreach x $tap_x {
      set half [expr {($y1 - $y0) / 2}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
      $pin setPlacementStatus FIRM
      puts $taps [format "%-4s TopMetal2 %10.3f %10.3f" $net_name \
        [expr {double($x) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
  }
}
close $taps

check_supplies

write_stage pdn
