# ============================================================
# placement_session.tcl    Detailed placement in a session of its own
# ============================================================

# A detailed placement that follows a failed one in the same session
# does not repeat. On run 024's route database the eco stage held the
# same cells before its second placement in five runs, and came out of
# it in two ways (spare_63_7 or portbuf_103312202 and portbuf_103412203
# left without a place, then different places for the rest); three
# placements of the same saved database, each in a new session, came
# out alike, and so did the third placement (record 026).
#
# detailed_placement_session writes the block, places it in a new
# OpenROAD session (flow/dxe_top/dpl_fresh.tcl), and takes back the
# place and orientation of every placed cell. It returns a list: 1 if
# the placement failed, else 0, and the placer's messages.
proc detailed_placement_session {} {
  global build
  set block  [ord::get_db_block]
  set input  $build/placement_session.odb
  set places $build/placement_session.txt
  file delete $places
  write_db $input
  if {[catch {exec env DPL_IN=$input DPL_OUT=$places openroad -no_init -no_splash -threads 1 \
      -exit flow/dxe_top/dpl_fresh.tcl 2>@1} output]} {
    error "detailed placement session: $output"
  }
  if {![file exists $places]} { error "detailed placement session wrote no places: $output" }
  set file [open $places]
  set status [gets $file]
  if {$status ni {placed failed}} { error "detailed placement session: first line '$status'" }
  set taken 0
  while {[gets $file line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "detailed placement session: no instance $name" }
    if {[$inst getOrient] ne $orient} { $inst setOrient $orient }
    lassign [$inst getLocation] ix iy
    if {$ix != $x || $iy != $y} { $inst setLocation $x $y }
    lassign [$inst getLocation] ix iy
    if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
      error "detailed placement session: $name at $ix $iy [$inst getOrient], placed at $x $y $orient"
    }
    incr taken
  }
  close $file
  file delete $input $places
  if {!$taken} { error "detailed placement session: no placed cell read back" }
  return [list [expr {$status eq "failed"}] $output]
}
