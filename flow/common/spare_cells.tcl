# ============================================================
# spare_cells.tcl    Spare-cell groups and decap insertion
# ============================================================

set spare_group_cells {
  sg13g2_inv_2   sg13g2_inv_2   sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1  sg13g2_nor2_1  sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_mux2_1  sg13g2_xor2_1  sg13g2_buf_4   sg13g2_dfrbpq_1
}

# ------------------------------------------------------------
# Spare-cell groups
# ------------------------------------------------------------

# Inputs are tied low, at most eight to a tie cell. The flip-flop is
# clocked, so that it stays a constrained register, and its reset is
# tied high: a spare placed ahead of the scan stage becomes a scan flop
# in a chain, where a reset held on stopped the shift (chains 0, 1, 3
# and 5 of runs 011 and 013).
# With a row, the group stands FIRM on it in the row's orientation, for
# groups inside a placement blockage, which the legalizer would move.
proc add_spare_group {index x y clock {row ""}} {
  global spare_group_cells
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set tie_master [$db findMaster sg13g2_tielo]
  set inputs {}
  set releases {}
  set cells  {}
  set offset 0
  foreach master_name $spare_group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${index}_[llength $cells]"]
    place_spare_cell $inst [expr {$x + $offset}] $y $row
    set offset [expr {$offset + [spare_width $master]}]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend releases $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_[expr {$first / 8}]"]
    place_spare_cell $tie [expr {$x + $offset}] $y $row
    set offset [expr {$offset + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block "spare_${index}_tie_[expr {$first / 8}]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }
  if {[llength $releases] > 0} {
    set high_master [$db findMaster sg13g2_tiehi]
    set tie [odb::dbInst_create $block $high_master "spare_${index}_tie_high"]
    place_spare_cell $tie [expr {$x + $offset}] $y $row
    set net [odb::dbNet_create $block "spare_${index}_tie_high"]
    [$tie findITerm L_HI] connect $net
    foreach iterm $releases {
      $iterm connect $net
    }
    lappend cells $tie
  }
  return $cells
}

# The orientation is set ahead of the location, which is the lower left
# corner of the turned cell.
# A flip-flop placed ahead of the scan stage is swapped for its scan
# twin there, so it is given the twin's width.
proc spare_width {master} {
  set width [$master getWidth]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin ne "NULL"} {
    set width [expr {max($width, [$twin getWidth])}]
  }
  return $width
}

proc place_spare_cell {inst x y row} {
  if {$row ne ""} {
    $inst setOrient [$row getOrient]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus [expr {$row eq "" ? "PLACED" : "FIRM"}]
}

proc blocked {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc on_row {x y} {
  if {[blocked $x $y]} {
    return 0
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc spare_distance {x y centres} {
  set best inf
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

proc standard_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} continue
    lappend found $inst
  }
  return $found
}

# Groups placed before, such as those in the SRAM channels, count
# towards the reach. Returns the number of groups in all.
proc place_spare_groups {pitch reach clock_port} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $clock_port] getNet]
  set core  [$block getCoreArea]
  set step  [ord::microns_to_dbu $pitch]
  set centres [spare_centres]
  set placed_before [llength $centres]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[on_row $x $y]} {
        lappend centres [list $x $y]
      }
    }
  }

  # Cells beyond the reach of every point get a group of their own.
  set limit [ord::microns_to_dbu $reach]
  foreach inst [standard_cells] {
    lassign [$inst getLocation] x y
    if {[spare_distance $x $y $centres] > 0.9 * $limit} {
      lappend centres [list $x $y]
    }
  }

  set index 0
  foreach centre [lrange $centres $placed_before end] {
    add_spare_group $index {*}$centre $clock
    incr index
  }

  # Supplies are joined before dont_touch, which global_connect skips.
  # The flip-flop stays free, because a dont_touch flip-flop stops the
  # clock tree builder.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *dfrbp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  return [expr {$placed_before + $index}]
}

# Centres of the spare groups in the design
proc spare_centres {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
    lassign [$inst getLocation] x y
    dict lappend groups $index [list $x $y]
  }
  set centres {}
  dict for {index points} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  return $centres
}

# Largest distance from a cell to the centre of the nearest group.
proc spare_reach {} {
  set centres [spare_centres]
  set worst 0
  foreach inst [standard_cells] {
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, [spare_distance $x $y $centres])}]
  }
  return [ord::dbu_to_microns [expr {int($worst)}]]
}

# ------------------------------------------------------------
# Decap
# ------------------------------------------------------------

# Fills a share of every gap in the rows with decap cells, so that
# they spread evenly and are legal where they stand.
proc insert_decap_cells {fraction {prefix decap}} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set large  [$db findMaster sg13g2_decap_8]
  set small  [$db findMaster sg13g2_decap_4]
  set cell_area 0.0
  set occupied [dict create]
  foreach inst [standard_cells] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }
  set target [expr {$fraction * $cell_area}]

  set gaps {}
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    foreach area $blocked {
      if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        lappend spans [list [$area xMin] [$area xMax]]
      }
    }
    set cursor [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$right <= [$box xMin] || $left >= [$box xMax]} continue
      if {$left > $cursor} {
        lappend gaps [list $row $cursor $left]
        set free [expr {$free + $left - $cursor}]
      }
      set cursor [expr {max($cursor, $right)}]
    }
    if {$cursor < [$box xMax]} {
      lappend gaps [list $row $cursor [$box xMax]]
      set free [expr {$free + [$box xMax] - $cursor}]
    }
  }
  set share [expr {$target / ($free * [[[lindex [$block getRows] 0] getSite] getHeight])}]

  # The carry starts one cell ahead, so that rounding ends above the
  # target rather than below it.
  set added 0
  set area 0.0
  set carry [expr {double([$large getWidth])}]
  set inserted {}
  foreach gap $gaps {
    lassign $gap row left right
    set carry [expr {$carry + $share * ($right - $left)}]
    set y [[$row getBBox] yMin]
    foreach master [list $large $small] {
      set width [$master getWidth]
      while {$carry >= $width && $left + $width <= $right} {
        set inst [odb::dbInst_create $block $master "${prefix}_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        lappend inserted $inst
        set left  [expr {$left + $width}]
        set carry [expr {$carry - $width}]
        set area  [expr {$area + double($width) * [$master getHeight]}]
        incr added
      }
    }
  }
  global_connect
  foreach inst $inserted {
    $inst setDoNotTouch 1
  }
  return [list $added [expr {$area / $cell_area}]]
}

# Decap area over the standard-cell area, spares and fill aside
proc decap_share {} {
  set cell_area 0.0
  foreach inst [standard_cells] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  set decap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_decap* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set decap_area [expr {$decap_area + double([$box getDX]) * [$box getDY]}]
  }
  expr {$decap_area / $cell_area}
}

# Adds decap until it covers the fraction again, after the tree and
# repair have grown the cell area. Returns the cells added and the
# share reached.
proc top_up_decap_cells {fraction prefix} {
  set missing [expr {$fraction - [decap_share]}]
  if {$missing <= 0} {
    return [list 0 [decap_share]]
  }
  lassign [insert_decap_cells $missing $prefix] added share
  list $added [decap_share]
}
