# ============================================================
# physical_bad.tcl    Spare-cell groups removed round one cell
# ============================================================

# Every group with a cell within 170 um of the logic cell nearest the
# core's centre goes, ties and all. That cell is then farther than
# 150 um from every group left.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set radius [ord::microns_to_dbu 170.0]

set best inf
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] ||
      [string match sg13g2_decap* $master] || [string match sg13g2_fill* $master]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set victim [list $x $y [$inst getName]]
  }
}

set removed {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  if {hypot($x - [lindex $victim 0], $y - [lindex $victim 1]) < $radius} {
    lappend removed $group
  }
}
set removed [lsort -unique $removed]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group in $removed} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "physical_bad: groups $removed removed round [lindex $victim 2]"
