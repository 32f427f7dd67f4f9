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
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict lappend loads [$inst getName] $iterm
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
