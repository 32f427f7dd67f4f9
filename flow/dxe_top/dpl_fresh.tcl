# ============================================================
# dpl_fresh.tcl    One detailed placement of a saved database
# ============================================================

# Run by detailed_placement_session (placement_session.tcl): reads
# DPL_IN, places, and writes to DPL_OUT 'placed' or 'failed' and then
# one Tcl list a line of every placed cell: name, x, y, orientation.

read_db $::env(DPL_IN)
set block [ord::get_db_block]
set failed [catch {detailed_placement} message]
if {$failed && ![string match *DPL-0036* $message]} { error "detailed placement: $message" }
set file [open $::env(DPL_OUT).tmp w]
puts $file [expr {$failed ? "failed" : "placed"}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  puts $file [list [$inst getName] $x $y [$inst getOrient]]
}
close $file
file rename -force $::env(DPL_OUT).tmp $::env(DPL_OUT)
