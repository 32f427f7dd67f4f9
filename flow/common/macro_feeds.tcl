# ============================================================
# macro_feeds.tcl    One buffer per macro on nets shared by macros
# ============================================================

# Gives every macro its own buffer on each signal net that reaches
# several macros, clocks aside. With a location procedure the buffers
# are placed beside their macro, otherwise they are left unplaced.
proc split_macro_nets {prefix {locate ""}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set macro [macro_of_load $iterm]
      if {$macro ne ""} {
        dict lappend loads $macro $iterm
      }
    }
    if {[dict size $loads] < 2} continue
    foreach name [dict keys $loads] {
      while {[$block findInst "${prefix}_$count"] ne "NULL" || [$block findNet "${prefix}_$count"] ne "NULL"} {
        incr count
      }
      set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
      set feed   [odb::dbNet_create $block "${prefix}_$count"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $feed
      foreach iterm [dict get $loads $name] {
        $iterm disconnect
        $iterm connect $feed
      }
      if {$locate ne ""} {
        $buffer setLocation {*}[$locate [$block findInst $name]]
        $buffer setPlacementStatus PLACED
      }
      incr count
    }
  }
  return $count
}

# The macro that a load pin serves: the macro itself for a macro's
# signal input, and the macro behind a pin buffer for that buffer's
# input. Empty for any other pin.
proc macro_of_load {iterm} {
  if {[$iterm isOutputSignal]} {
    return ""
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return ""
    }
    return [$inst getName]
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![[$output getNet] isDoNotTouch]} {
    return ""
  }
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return [[$load getInst] getName]
    }
  }
  return ""
}

# ------------------------------------------------------------
# Pin buffers
# ------------------------------------------------------------

# Puts a buffer beside every signal pin of a macro, so that each pin
# sees one short wire: an input is driven by its own buffer, and an
# output drives only its buffer's input. The buffers stand FIRM in the
# first rows below the macro's pin edge, each as near its pin as the
# rows allow. Clock pins and pins tied to a constant get none. The net
# between buffer and pin is dont_touch, so that repair can neither
# remove the buffer nor add another on that net.
# Returns the number of buffers.
proc buffer_macro_pins {prefix macros input_master output_master rows_used} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set masters [dict create input [$db findMaster $input_master] output [$db findMaster $output_master]]
  set count 0
  foreach macro $macros {
    set box [$macro getBBox]

    # The rows nearest the pin edge whose span covers the macro
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] > [$box yMin] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
      lappend rows [list [$row_box yMin] $row]
    }
    set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$rows_used - 1}]]
    if {[llength $rows] < $rows_used} {
      error "[$macro getName]: [llength $rows] rows below the pins, $rows_used wanted"
    }
    set cursors [lmap pair $rows { [[lindex $pair 1] getBBox] xMin }]

    set pins {}
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {[$iterm isInputSignal]} {
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $iterm]
    }

    foreach pair [lsort -integer -index 0 $pins] {
      lassign $pair pin_x iterm
      set kind [expr {[$iterm isInputSignal] ? "input" : "output"}]
      set master [dict get $masters $kind]
      set width  [$master getWidth]
      set want   [expr {$pin_x - $width / 2}]

      # the row whose free edge lies nearest the wanted place
      set best -1
      set best_x 0
      for {set index 0} {$index < $rows_used} {incr index} {
        set row [lindex $rows $index 1]
        set site_width [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set x [expr {max([lindex $cursors $index], $want)}]
        set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
        if {$x + $width > [[$row getBBox] xMax]} continue
        if {$best < 0 || abs($x - $want) < abs($best_x - $want)} {
          set best $index
          set best_x $x
        }
      }
      if {$best < 0} {
        error "[$macro getName]: no room for a buffer beside [[$iterm getMTerm] getName]"
      }
      set row [lindex $rows $best 1]
      lset cursors $best [expr {$best_x + $width}]

      while {[$block findInst "${prefix}_$count"] ne "NULL" || [$block findNet "${prefix}_$count"] ne "NULL"} {
        incr count
      }
      set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
      set net    [$iterm getNet]
      set inner  [odb::dbNet_create $block "${prefix}_$count"]
      $iterm disconnect
      $iterm connect $inner
      if {$kind eq "input"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
      }
      $buffer setOrient [$row getOrient]
      $buffer setLocation $best_x [[$row getBBox] yMin]
      $buffer setPlacementStatus FIRM
      $inner setDoNotTouch 1
      incr count
    }
  }
  return $count
}
