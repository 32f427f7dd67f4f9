# ============================================================
# antenna.tcl    Diodes where a gate's metal joins its driver only higher up
# ============================================================

# The router's antenna check, like the kit's antenna deck, counts a
# driver's diffusion for the whole net once any metal joins it. Read
# layer by layer, as the project's strict antenna check reads the GDS,
# a gate whose wire reaches the driver only through a higher metal
# carries the lower metals alone: on a GDS of run 028's route database,
# place10136/A came to 622 against the limit of 200, and four more
# gates to 227 to 307.
#
# This stage reads the routed eco_slew database with
# antenna_layers.py, which sums the ratios so (with the partitions'
# nets behind their pins, from the routed partition's database), and
# places a diode beside each gate at or above the flag: beside the cell
# in its row, or for a log SRAM input in the first row below the macro's
# keep-out, as the route_global stage does. The router then routes the
# changed nets, and moves others where it mends its own violations, so
# the database is read again and the stage runs up to three rounds.
# The router's own antenna check and repair follow, and the database is
# read once more as it is written. The stage reports what is left and
# does not stop on it: the strict antenna check on the GDS
# (make check-antenna-strict) judges the layout.

source flow/dxe_top/setup.tcl

read_backend_stage eco_slew
set ::clock_tree_built 1
read_top_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_clock_layers
set_route_adjustments

# A gate is flagged from 175, which leaves 25 below the deck's limit
# for the route to move before the stage's last reading.
set flag_ratio 175
set list_ratio 150
set partition_odb $::env(TOP_CHANNEL_ODB)

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width  [$diode_master getWidth]
set row_height   [$diode_master getHeight]
set keepout_depth [expr {round(12.0 * $dbu)}]

# ------------------------------------------------------------
# Reading
# ------------------------------------------------------------

# Runs antenna_layers.py on a database written from this session and
# returns its flagged gates as {ratio layer pin net} and its summary.
proc read_ratios {tag} {
  global build flag_ratio list_ratio partition_odb
  set db  $build/antenna_$tag.tmp.odb
  set out $build/reports/antenna_layers_$tag.txt
  write_db $db
  set status [catch {
    exec env ODB=$db OUT=$out FLAG=$flag_ratio LIST=$list_ratio BLOCKS=dxe_channel=$partition_odb \
      openroad -python -no_init -exit flow/dxe_top/antenna_layers.py \
      >$build/logs/antenna_layers_$tag.log 2>@1
  } message]
  file delete $db
  if {$status} { error "antenna_layers.py did not run ($tag): $message" }
  set flagged {}
  set summary ""
  set file [open $out]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^nets \d+ gates \d+ flagged \d+ worst \S+$} $line]} {
      set summary $line
      continue
    }
    if {![regexp {^(flag|list)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> mark ratio layer pin net]} {
      close $file
      error "line of $out not understood: $line"
    }
    if {$mark eq "flag"} { lappend flagged [list $ratio $layer $pin $net] }
  }
  close $file
  if {$summary eq ""} { error "$out has no summary line" }
  return [list $flagged $summary]
}

# ------------------------------------------------------------
# Diodes
# ------------------------------------------------------------

set diode_index 0
set diodes 0
proc add_diode {net x y} {
  global block diode_master diode_index diodes
  set name antenna_layer_$diode_index
  while {[$block findInst $name] ne "NULL"} { set name antenna_layer_[incr diode_index] }
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_index
  incr diodes
  return $diode
}

# One diode for each flagged gate, once: a gate that already got one in
# an earlier round and is flagged again is left and counted.
set given [dict create]
proc place_diodes {flagged} {
  global block sram_log keepout_depth row_height diode_width given
  set placed 0
  set inside 0
  set again 0
  set nets {}
  foreach entry $flagged {
    lassign $entry ratio layer pin net_name
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # a gate inside a partition, behind one of its pins
      if {[regexp {^u_ch\d/} $inst_name]} {
        incr inside
        continue
      }
      error "flagged gate $pin is no instance of the top"
    }
    if {[dict exists $given $pin]} {
      incr again
      continue
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "flagged gate $pin has no net" }
    set net [$iterm getNet]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_log} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {[[$inst getBBox] yMin] - $keepout_depth - $row_height}]
      set x [expr {$x - $diode_width / 2}]
    } elseif {[[$inst getMaster] isBlock]} {
      error "flagged gate $pin is on a block other than the log SRAM"
    } else {
      lassign [$inst getLocation] x y
    }
    add_diode $net $x $y
    dict set given $pin 1
    lappend nets $net
    incr placed
  }
  return [list $placed $inside $again $nets]
}

set drc_report $build/reports/antenna_drc.rpt
proc eco_route {} {
  global drc_report
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
  }
  return $markers
}

# ------------------------------------------------------------
# Rounds
# ------------------------------------------------------------

set rounds {}
lassign [read_ratios 0] flagged summary
set before $summary
puts "antenna by layer, before: $summary"
set markers 0
for {set round 1} {$round <= 3 && [llength $flagged]} {incr round} {
  global_route -start_incremental
  lassign [place_diodes $flagged] placed inside again nets
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/antenna_congestion_$round.rpt
  check_placement -verbose
  if {$placed == 0} {
    lappend rounds [format "round %d: %d flagged, none given a diode (%d inside partitions, %d with one already)" \
      $round [llength $flagged] $inside $again]
    break
  }
  set markers [eco_route]
  lassign [read_ratios $round] flagged summary
  set line [format "round %d: %d diodes (%d flagged inside partitions, %d with one already), %d markers; after: %s" \
    $round $placed $inside $again $markers $summary]
  puts $line
  lappend rounds $line
}

# the router's own antenna check, as the eco stages run it
set antennas [check_antennas -report_file $build/reports/antenna_check.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  set markers [eco_route]
  set antennas [check_antennas -report_file $build/reports/antenna_check_$round.rpt]
  puts "router antenna round $round: $antennas nets left"
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

# the reading of the database as it is written
lassign [read_ratios final] flagged summary
puts "antenna by layer, final: $summary"

check_placement -verbose
check_macros
check_supplies 0
if {$antennas} { error "$antennas nets over the router's antenna ratio after the diodes" }
if {$markers} { error "$markers DRC markers after the diodes" }
if {![design_is_routed]} { error "dxe_top has unrouted nets after the diodes" }
write_stage antenna

set file [open $build/reports/antenna_summary.txt w]
puts $file "strict antenna reading of the routed database (antenna_layers.py), flag at $flag_ratio"
puts $file "before:  $before"
foreach line $rounds { puts $file $line }
puts $file "final:   $summary"
puts $file [format "%-24s %8d" "diodes placed" $diodes]
puts $file [format "%-24s %8d" "drc markers" $markers]
puts $file "gates still flagged:"
foreach entry $flagged { puts $file "  $entry" }
close $file
puts [read [open $build/reports/antenna_summary.txt]]
