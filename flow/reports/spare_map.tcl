# ============================================================
# spare_map.tcl    Spare-cell map of one level
# ============================================================

set level    $::env(LEVEL)
set database $::env(ODB)
set output   $::env(OUTPUT)

set share_min   0.015
set reach_max   150.0
set image_width 640

if {![file isfile $database]} {
  puts stderr "spare_map $level: missing database $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Groups and cells
# ------------------------------------------------------------

# The partition names its ties spare_GROUP_tie_INDEX and
# spare_GROUP_tie_high, the top spare_GROUP_tie. Ties give no spare
# function, so they count as instances but not as spares. Instances
# are the standard cells without fill and decap, as check_physical
# counts them.
set instances 0
set spares    0
set cells     {}
set macros    {}
set groups    [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  incr instances
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^spare_(\d+)_(\d+|tie|tie_\d+|tie_high)$} [$inst getName] -> group kind]} {
    dict lappend groups $group [list $x $y $master $kind]
    if {![string match tie* $kind]} {
      incr spares
    }
    continue
  }
  lappend cells [list [$inst getName] $x $y]
}
if {$instances == 0 || [dict size $groups] == 0} {
  puts stderr "spare_map $level: no standard cells or no spare groups in $database"
  exit 2
}

# A group's place is the mean of its cells' centres.
set centres {}
set rows {}
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  set mix [dict create]
  set ties 0
  foreach member $members {
    lassign $member x y master kind
    if {[string match tie* $kind]} {
      incr ties
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr mix $master
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  lappend centres [list $group $cx $cy]
  set masters {}
  foreach master [lsort [dict keys $mix]] {
    lappend masters "$master [dict get $mix $master]"
  }
  lappend rows [list $group $cx $cy [llength $members] $ties [join $masters ", "]]
}

# ------------------------------------------------------------
# Reach
# ------------------------------------------------------------

set worst 0.0
set worst_cell ""
set worst_group ""
set distant {}
foreach cell $cells {
  lassign $cell name x y
  set nearest inf
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$distance < $nearest} {
      set nearest $distance
      set group [lindex $centre 0]
    }
  }
  if {$nearest > $reach_max * $dbu} {
    lappend distant [list $x $y $name $nearest $group]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $cell
    set worst_group $group
  }
}
set reach [expr {$worst / $dbu}]
set share [expr {double($spares) / $instances}]

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

proc verdict {passed} {
  expr {$passed ? "PASS" : "FAIL"}
}

set worst_name [string map {\\ ""} [lindex $worst_cell 0]]
file mkdir $output
set file [open $output/spare_map.txt w]
puts $file "spare_map $level $database"
puts $file ""
puts $file [format "%-4s %-13s %-10s %s" "" item limit value]
puts $file [format "%-4s %-13s %-10s %s" [verdict [expr {$share >= $share_min}]] spare_cells \
  [format ">= %.1f%%" [expr {100.0 * $share_min}]] \
  [format "%d of %d instances, %.2f%%" $spares $instances [expr {100.0 * $share}]]]
puts $file [format "%-4s %-13s %-10s %s" [verdict [expr {$reach <= $reach_max}]] spare_reach \
  [format "<= %.0f um" $reach_max] \
  [format "%.1f um, %s at (%.1f, %.1f), nearest group %s" $reach $worst_name \
    [expr {[lindex $worst_cell 1] / $dbu}] [expr {[lindex $worst_cell 2] / $dbu}] $worst_group]]
puts $file [format "%-4s %-13s %-10s %s" "" spare_groups "" [dict size $groups]]
puts $file [format "%-4s %-13s %-10s %s" "" beyond_reach "" "[llength $distant] cells"]
if {[llength $distant]} {
  puts $file ""
  puts $file [format "%-12s %9s %9s %6s  %s" "reach um" "x um" "y um" group cell]
  foreach point [lrange [lsort -real -decreasing -index 3 $distant] 0 49] {
    lassign $point x y name distance group
    puts $file [format "%-12.1f %9.1f %9.1f %6s  %s" [expr {$distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      $group [string map {\\ ""} $name]]
  }
}
puts $file ""
puts $file [format "%-6s %9s %9s %6s %5s  %s" group "x um" "y um" spares ties masters]
foreach row $rows {
  lassign $row group x y count ties masters
  puts $file [format "%-6s %9.1f %9.1f %6d %5d  %s" $group [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {$count - $ties}] $ties $masters]
}
close $file

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------

# Paletted PNG: core white, group reach pale green, macros tan, cells
# grey, cells beyond the reach red, group centres dark red, the worst
# cell blue.
set palette {
  255 255 255   204 235 197   222 203 164   130 130 130
  228  26  28   128   0   0    31  90 200    0   0   0
}
set die   [$block getDieArea]
set scale [expr {double($image_width) / [$die dx]}]
set image_height [expr {int(ceil([$die dy] * $scale))}]
set pixels [lrepeat [expr {$image_width * $image_height}] 0]

proc pixel {x y} {
  global die scale image_width image_height
  set column [expr {int(($x - [$die xMin]) * $scale)}]
  set row    [expr {$image_height - 1 - int(($y - [$die yMin]) * $scale)}]
  list [expr {min(max($column, 0), $image_width - 1)}] [expr {min(max($row, 0), $image_height - 1)}]
}

proc paint {column row colour} {
  global pixels image_width image_height
  if {$column >= 0 && $column < $image_width && $row >= 0 && $row < $image_height} {
    lset pixels [expr {$row * $image_width + $column}] $colour
  }
}

set radius [expr {int($reach_max * $dbu * $scale)}]
foreach centre $centres {
  lassign [pixel [lindex $centre 1] [lindex $centre 2]] column row
  for {set dy -$radius} {$dy <= $radius} {incr dy} {
    set span [expr {int(sqrt($radius * $radius - $dy * $dy))}]
    for {set dx -$span} {$dx <= $span} {incr dx} {
      paint [expr {$column + $dx}] [expr {$row + $dy}] 1
    }
  }
}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  lassign [pixel $x0 $y1] left top
  lassign [pixel $x1 $y0] right bottom
  for {set row $top} {$row <= $bottom} {incr row} {
    for {set column $left} {$column <= $right} {incr column} {
      paint $column $row [expr {$row == $top || $row == $bottom || $column == $left || $column == $right ? 7 : 2}]
    }
  }
}
foreach cell $cells {
  paint {*}[pixel [lindex $cell 1] [lindex $cell 2]] 3
}
foreach point $distant {
  paint {*}[pixel {*}[lrange $point 0 1]] 4
}
foreach centre $centres {
  lassign [pixel [lindex $centre 1] [lindex $centre 2]] column row
  for {set dy -1} {$dy <= 1} {incr dy} {
    for {set dx -1} {$dx <= 1} {incr dx} {
      paint [expr {$column + $dx}] [expr {$row + $dy}] 5
    }
  }
}
lassign [pixel [lindex $worst_cell 1] [lindex $worst_cell 2]] column row
for {set step -6} {$step <= 6} {incr step} {
  foreach offset {-1 0 1} {
    paint [expr {$column + $step}] [expr {$row + $offset}] 6
    paint [expr {$column + $offset}] [expr {$row + $step}] 6
  }
}
for {set column 0} {$column < $image_width} {incr column} {
  paint $column 0 7
  paint $column [expr {$image_height - 1}] 7
}
for {set row 0} {$row < $image_height} {incr row} {
  paint 0 $row 7
  paint [expr {$image_width - 1}] $row 7
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set scanlines ""
for {set row 0} {$row < $image_height} {incr row} {
  set first [expr {$row * $image_width}]
  append scanlines [binary format cc* 0 [lrange $pixels $first [expr {$first + $image_width - 1}]]]
}
set png [open $output/spare_map.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [png_chunk IHDR [binary format IIccccc $image_width $image_height 8 3 0 0 0]]
puts -nonewline $png [png_chunk PLTE [binary format c* $palette]]
puts -nonewline $png [png_chunk IDAT [zlib compress $scanlines 9]]
puts -nonewline $png [png_chunk IEND ""]
close $png

puts [format "spare_map %s: %d spares of %d instances (%.2f%%), %d groups, reach %.1f um, %s" \
  $level $spares $instances [expr {100.0 * $share}] [dict size $groups] $reach $output/spare_map.txt]
