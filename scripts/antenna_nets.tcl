# ============================================================
# antenna_nets.tcl    Instance, input pin and net at given points
# ============================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set points {}
set file [open $::env(POINTS)]
while {[gets $file line] >= 0} {
  lassign $line index x y
  lappend points [list $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file

# ------------------------------------------------------------
# Smallest instance round each point
# ------------------------------------------------------------

array set holder {}
array set holder_area {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach point $points {
    lassign $point index x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {![info exists holder($index)] || $area < $holder_area($index)} {
      set holder($index) $inst
      set holder_area($index) $area
    }
  }
}

# ------------------------------------------------------------
# Nearest input pin
# ------------------------------------------------------------

set answer [open $::env(ANSWER) w]
foreach point $points {
  lassign $point index x y
  if {![info exists holder($index)]} {
    puts $answer "$index no instance at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    continue
  }
  set inst $holder($index)
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $answer "$index [$inst getName] ([$master getName])"
    continue
  }
  set best ""
  set best_distance inf
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  if {$best eq ""} {
    puts $answer "$index [$inst getName] ([$master getName], no input pin)"
    continue
  }
  set net [$best getNet]
  set net_name [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
  puts $answer "$index [$inst getName]/[[$best getMTerm] getName] net $net_name ([$master getName])"
}
close $answer
