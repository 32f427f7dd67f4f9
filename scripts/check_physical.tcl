# ============================================================
# check_physical.tcl    Utilization, outline, spare cells and decap
# ============================================================

set level    $::env(LEVEL)
set database $::env(ODB)
set report   $::env(REPORT)

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------

set aspect_target       1.5
set aspect_tolerance    0.01
set utilization_target  [dict create dxe_channel 52.0]
set utilization_margin  2.0
set spare_share_min     0.015
set spare_reach_max     150.0
set decap_share_min     0.03

set results {}

proc judge {item passed value target} {
  lappend ::results [format "%-4s %-22s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $value $target]
}

proc figure {item value} {
  lappend ::results [format "%-4s %-22s %s" "" $item $value]
}

proc finish {verdict message} {
  global report results level
  set lines [concat [list "$level [file tail $::database]"] $results \
    [list "check_physical $level: $verdict$message"]]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [dict get {PASS 0 FAIL 1 ERROR 2} $verdict]
}

if {![file isfile $database]} {
  finish ERROR " (missing database $database)"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish ERROR " (no block in $database)"
}

if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
  source $::env(CHECK_OVERRIDE)
}

# ------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------

# Spare groups are named spare_GROUP_INDEX, and each group's tie cells
# spare_GROUP_tie or spare_GROUP_tie_INDEX. The ties count as ordinary
# instances, since they give no spare function.
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy])}]
set cell_area  0.0
set decap_area 0.0
set fill_area  0.0
set macro_area 0.0
set instances  0
set spares     0
set cells      {}
set groups     [dict create]
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set box    [$inst getBBox]
  set area   [expr {double([$box getDX]) * [$box getDY]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_fill* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  if {[string match sg13g2_decap* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
    continue
  }
  incr instances
  set cell_area [expr {$cell_area + $area}]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[regexp {^spare_(\d+)_(tie|\d+$)} $name -> group kind]} {
    dict lappend groups $group $centre
    if {$kind ne "tie"} {
      incr spares
    }
    continue
  }
  lappend cells $centre
}
if {$instances == 0} {
  finish ERROR " (no standard cells in $database)"
}
if {$unplaced} {
  finish ERROR " ($unplaced instances are not placed)"
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc square_microns {area} {
  expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# ------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------

set die    [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "%.2f x %.2f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] $aspect] \
  [format "%.1f:1 +- %.2f" $aspect_target $aspect_tolerance]

# Decap counts as placed cell area, fill does not.
set placed      [expr {$cell_area + $decap_area}]
set utilization [expr {100.0 * ($placed + $macro_area) / $core_area}]
set row_share   [expr {100.0 * $placed / ($core_area - $macro_area)}]
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  judge utilization [expr {abs($utilization - $target) <= $utilization_margin}] \
    [format "%.1f%%" $utilization] "$target +- $utilization_margin%"
} else {
  figure utilization [format "%.1f%% (no target)" $utilization]
}
figure cell_utilization [format "%.1f%% of the core outside macros" $row_share]
figure core_area        [format "%.0f um2, macros %.0f um2" [square_microns $core_area] [square_microns $macro_area]]
figure cell_area        [format "%.0f um2, decap %.0f um2, fill %.0f um2" \
  [square_microns $cell_area] [square_microns $decap_area] [square_microns $fill_area]]

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

set share [expr {double($spares) / $instances}]
judge spare_share [expr {$share >= $spare_share_min}] \
  [format "%d of %d, %.2f%%" $spares $instances [expr {100.0 * $share}]] \
  [format ">= %.1f%%" [expr {100.0 * $spare_share_min}]]

# Distance from the centre of each cell to the centre of the nearest
# group, where a group's centre is the mean of its cells' centres.
set centres {}
dict for {group points} $groups {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set farthest 0.0
set farthest_at {0 0}
if {[llength $centres]} {
  foreach cell $cells {
    lassign $cell x y
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at $cell
    }
  }
  set reach [microns [expr {round($farthest)}]]
  judge spare_reach [expr {$reach <= $spare_reach_max}] \
    [format "%.1f um at (%.0f, %.0f)" $reach [microns [expr {round([lindex $farthest_at 0])}]] \
      [microns [expr {round([lindex $farthest_at 1])}]]] \
    [format "<= %.0f um" $spare_reach_max]
} else {
  judge spare_reach 0 "no spare group" [format "<= %.0f um" $spare_reach_max]
}
figure spare_groups [dict size $groups]

# ------------------------------------------------------------
# Decap
# ------------------------------------------------------------

set decap_share [expr {$decap_area / $cell_area}]
judge decap_share [expr {$decap_share >= $decap_share_min}] \
  [format "%.2f%% of cell area" [expr {100.0 * $decap_share}]] \
  [format ">= %.1f%%" [expr {100.0 * $decap_share_min}]]

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

set failed [llength [lsearch -all $results FAIL*]]
if {$failed} {
  finish FAIL " ($failed of [llength [lsearch -all -regexp $results {^(PASS|FAIL)}]] items)"
}
finish PASS ""
