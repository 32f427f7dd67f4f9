# ============================================================
# eco.tcl    Setup and hold repair on the routed dxe_top
# ============================================================

source flow/dxe_top/setup.tcl
source flow/dxe_top/placement_session.tcl

read_backend_stage route
set ::clock_tree_built 1
read_top_sdc

set block [ord::get_db_block]

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_route_adjustments

# ------------------------------------------------------------
# Partition obstructions of the views read here
# ------------------------------------------------------------

# The stages before this one may have read another abstract of the
# partition than the routed one read here. Run 016's were written before
# the partition's route, whose wires along its west edge (from 6.095 um)
# its abstract then left open, and the top's own Metal4 clock trunk ran
# there. The obstructions of the abstract read here are laid over each
# partition as the top's own, so that the detailed route of this stage
# keeps out of them. The global route's guides are kept: a full global
# route, tried first in run 016, sent nets of the spine round the
# partitions through the die's south margin (1.4 pF on a 300 um net,
# setup -14.7 ns).
proc partition_obstructions {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "OBS" $text]
  if {$start < 0} { error "$lef has no OBS section" }
  set rects {}
  set layer ""
  foreach line [split [string range $text $start [string first "END" $text $start]] "\n"] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> name]} { set layer $name }
    if {[regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $layer $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $rects]} { error "$lef: no OBS rectangle read" }
  return $rects
}

set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set obstructions 0
set laid {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dxe_channel"} continue
  set box [$inst getBBox]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { error "partition [$inst getName] in orientation $orient" }
  set held {}
  foreach obstruction [$master getObstructions] {
    dict lappend held [[$obstruction getTechLayer] getName] \
      [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
  # Only the part of each rectangle that the database's abstract leaves
  # open is laid, west of the abstract's own, since a top obstruction
  # over a partition pin would cut the pin's access.
  foreach rect [partition_obstructions $views/dxe_channel.lef] {
    lassign $rect layer x0 y0 x1 y1
    lassign [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] x0 y0 x1 y1
    if {![dict exists $held $layer] || [llength [dict get $held $layer]] != 1} {
      error "partition abstract in the database: not one obstruction on $layer"
    }
    lassign [lindex [dict get $held $layer] 0] hx0 hy0 hx1 hy1
    if {$y0 != $hy0 || $y1 != $hy1 || $x1 != $hx1} {
      error "partition obstruction on $layer differs other than at its west edge"
    }
    if {$x0 >= $hx0} continue
    set x1 $hx0
    set west [expr {[$box xMin] + $x0}]
    set east [expr {[$box xMin] + $x1}]
    if {$orient eq "R0"} {
      set low  [expr {[$box yMin] + $y0}]
      set high [expr {[$box yMin] + $y1}]
    } else {
      set low  [expr {[$box yMin] + $height - $y1}]
      set high [expr {[$box yMin] + $height - $y0}]
    }
    lappend laid [odb::dbObstruction_create $block [$tech findLayer $layer] $west $low $east $high]
    incr obstructions
  }
}
puts "partition obstructions laid over the top: $obstructions"

# Sign-off takes the kit's nominal extraction rules with capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one, so the
# repair reads the same scaling, written into each SPEF's unit line,
# as the partition's close stage does.
proc read_scaled_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set input  [open $spef r]
    set output [open $scaled w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $scaled
  }
}

# The margin covers what the scaled extraction still misses at the
# fast corner.
set hold_margin 0.06
set drc_report  $build/reports/eco_drc.rpt

proc slack_summary {label} {
  format "%-8s setup slow %7.3f  hold slow %7.3f  hold fast %7.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]
}

# ------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------

# Nets that the repair splits or moves lose their extracted parasitics.
# Without an estimate they were timed with no wire at all, so run 014's
# repair met setup that the next extraction missed by 0.74 ns. They are
# estimated from placement, whose 0.173 fF/um matched the nominal
# extraction within 3% on the 1,501 longest nets of run 015's routed
# partition, scaled as the extraction is.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
}
estimate_parasitics -placement

# The route stage's extraction is read, because an extraction in this
# session leaves wires that the router then refuses (DRT-1010, a
# non-orthogonal Metal3 wire on scan_out[22]).
read_scaled_spef $build/route.spef
set before [slack_summary before]
puts $before

# ------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------

# The tree stage puts the four partition clock pins within 0.07 ns of
# each other on its estimate (run 024: 1.499 to 1.572 ns at the slow
# corner). Routed and extracted they spread over 0.32 ns: flat across
# both levels, u_ch2's registers took their clock from 3.989 ns and
# u_ch1's from 4.309 ns, and the skew to every flip-flop read 1.042 ns
# against 0.8 ns (own check on run 024's routed database). Each pin more
# than pin_tolerance ahead of the latest, as this extraction reads it,
# gets sg13g2_buf_8 repeaters ahead of it, one for each pin_step of the
# gap (the delay of one such repeater at the slow corner in the tree
# stage, run 024), four at most. The repair round adds them ahead of
# its repair, places and routes them, and repairs setup and hold
# around them.
source flow/dxe_top/clock_report.tcl
set pin_tolerance 0.05
set pin_step      0.10
proc balance_partition_pins {tolerance step} {
  global block build
  set dbu [$block getDbUnitsPerMicron]
  # arrivals are searched only after a timing update
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach partition {u_ch0 u_ch1 u_ch2 u_ch3} {
    dict set arrivals $partition \
      [sta::time_sta_ui [pin_arrival [sta::find_pin $partition/core_clk] slow max]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set report [open $build/reports/eco_partition_pins.txt w]
  set added 0
  dict for {partition arrival} $arrivals {
    set gap [expr {$latest - $arrival}]
    set count [expr {$gap > $tolerance ? min(4, max(1, round($gap / $step))) : 0}]
    set iterm [[$block findInst $partition] findITerm core_clk]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set name "clkpin_${partition}_$index"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::find_pin $partition/core_clk]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name "${name}_net"
      lappend ::pin_repeater_names [[[[$iterm getNet] getFirstOutput] getInst] getName]
    }
    puts $report [format "%s: clock pin at %.3f ns, %.3f ns before the latest, %d repeaters" \
      $partition $arrival $gap $count]
    incr added $count
  }
  puts $report "repeaters added ahead of the partition clock pins: $added"
  close $report
  puts [read [open $build/reports/eco_partition_pins.txt]]
  return $added
}
set ::pin_repeater_names {}

# Hold is repaired ahead of the detailed route in the route stage. The
# repair here runs only where the extraction still shows a miss that it
# can mend: a hold miss on a path from any start but the pattern and
# frame ports, whose nets get no buffers, or a setup miss with scan_en
# held low as sign-off holds it in func.
proc worst_hold_inside {corner} {
  set worst 1e30
  set edge  0
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -sort_by_slack -slack_max 0.0] {
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp {^ch[0-3]_(pat|frm)_} $start]} {
      incr edge
      continue
    }
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return [list $worst $edge]
}
lassign [worst_hold_inside slow] hold_slow edge_slow
lassign [worst_hold_inside fast] hold_fast edge_fast
set_case_analysis 0 [get_ports scan_en]
set setup_func [sta::time_sta_ui [sta::worst_slack_scene slow max]]
unset_case_analysis [get_ports scan_en]
set setup_shift [shift_setup_slack]
# The first round runs whatever the slack: the flow's extraction is
# not scaled as sign-off's, and laid obstructions need every route
# again.
set repair 1
set decision [format "%-8s setup slow %7.3f with scan_en 0, %7.3f with scan_mode 1; hold misses off the edge ports: slow %s, fast %s; edge-port hold misses (first 1000 paths): slow %d, fast %d; first round %s" \
  decision $setup_func $setup_shift \
  [expr {$hold_slow < 1e29 ? [format %.3f $hold_slow] : "none"}] \
  [expr {$hold_fast < 1e29 ? [format %.3f $hold_fast] : "none"}] \
  $edge_slow $edge_fast [expr {$repair ? "yes" : "no"}]]
puts $decision

# One round: repair on the parasitics read, then the detailed route.
# Where the partition obstructions were laid, every signal wire is
# removed and the route starts again from the guides. Otherwise the
# round is an ECO on the routed database: the cells that the repair
# left as they were are locked through the detailed placement, so that
# only new and resized cells move, and only the nets at a new, moved,
# flipped or resized cell lose their wires. Returns the number of nets
# routed again.
proc repair_round {} {
  global block drc_report hold_margin markers obstructions pin_tolerance pin_step
  global_route -start_incremental
  # inside the incremental route, so that the new nets get guides
  balance_partition_pins $pin_tolerance $pin_step

  # The partition pin repeaters count as new cells, so that their nets
  # are routed.
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $::pin_repeater_names} continue
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }

  unset_dont_touch [get_cells spare_*]
  set diode_nets [diode_fanout_nets 8]
  puts "nets over the fanout limit only by antenna diodes, held from repair_design: [llength $diode_nets]"
  if {[llength $diode_nets]} {
    set diode_nets [get_nets $diode_nets]
    set_dont_touch $diode_nets
  }
  repair_design_all_modes
  if {[llength $diode_nets]} { unset_dont_touch $diode_nets }
  # setup as sign-off times func, with scan_en low, then as mbist and
  # scan_shift do
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_in_mbist -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100
  repair_in_shift -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100
  # as after the tree, the nets between the edge pins and the partitions
  # get no hold buffers; their port buffers become delay cells where
  # hold is short
  set edge_nets [edge_port_nets]
  set_dont_touch $edge_nets
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  repair_in_mbist -hold -hold_margin $hold_margin -skip_buffer_removal
  unset_dont_touch $edge_nets
  slow_edge_port_buffers $hold_margin
  # No mirroring here: optimize_mirroring flipped 10,289 routed cells
  # in run 010, whose wires then missed their pins (DRT-1231).
  set locked {}
  if {$obstructions == 0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new or resized cell can find no gap among the locked cells of a
  # full row (portbuf_118611814 beside a partition, DPL-0036, run 023).
  # The locked cells within 20 um and three rows of each cell that the
  # placer names are then freed, and the placement runs once more. In
  # run 024 the second placement named two other port buffers of the
  # same row, so this repeats, up to four times, with the reach doubled
  # each time. Each placement runs in a session of its own, since one
  # that follows a failed one in the same session does not repeat
  # (placement_session.tcl).
  set dbu   [$block getDbUnitsPerMicron]
  set rows  [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set reach [expr {round(20.0 * $dbu)}]
  for {set attempt 1} {1} {incr attempt} {
    lassign [detailed_placement_session] failed output
    puts $output
    set message "DPL-0036"
    if {!$failed} break
    if {$attempt > 4} { error "detailed placement after repair, attempt $attempt: $message" }
    set freed 0
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $output] {
      set stuck [$block findInst $name]
      if {$stuck eq "NULL"} { error "detailed placement after repair: $message" }
      lassign [$stuck getLocation] x y
      foreach inst $locked {
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        lassign [$inst getLocation] ix iy
        if {abs($ix - $x) <= $reach && abs($iy - $y) <= $rows} {
          $inst setPlacementStatus PLACED
          incr freed
        }
      }
    }
    if {!$freed} { error "detailed placement after repair: $message" }
    puts "detailed placement attempt $attempt: cells freed beside cells without a place: $freed\
      (within [expr {$reach / $dbu}] um)"
    set reach [expr {2 * $reach}]
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "cells locked through the detailed placement: [llength $locked]"
  set_dont_touch [get_cells spare_*]

  # Every net at a new, moved, flipped or resized cell is counted; the
  # global route then routes them again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  puts "nets routed again after repair: [dict size $touched]"
  global_route -end_incremental
  global_connect

  if {$obstructions > 0} {
    # Antennas are repaired on the global route, ahead of the detailed
    # route.
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect

    # The detailed route starts again from the guides, with every
    # signal wire removed. An incremental route on the routed top did
    # not complete in runs 009 and 010: it ran over 40 minutes in the
    # fifth iteration without an end, or stopped with DRT-1231 (a pin
    # without access point) on a new pin at each attempt, after
    # optimize_mirroring had flipped routed cells.
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    puts "signal nets unrouted for the detailed route: $unrouted"
    file delete $drc_report
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  } else {
    # The touched nets lose their wires; the router keeps the rest. A
    # pin left without an access point (DRT-1231), which can also fall
    # on a net the repair did not touch, has its net's wires removed as
    # well, and the route runs again, three times at most. The
    # antennas of the new wires are the next section's.
    set unrouted 0
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    puts "signal nets unrouted for the detailed route: $unrouted"
    for {set attempt 1} {1} {incr attempt} {
      file delete $drc_report
      if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]} break
      if {$attempt >= 3 || ![string match *DRT-1231* $message]} { error "eco detailed route: $message" }
      set freed 0
      foreach token [regexp -all -inline {[^\s(),]+/[^\s(),.]+} $message] {
        set slash [string last / $token]
        set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr freed }
      }
      if {!$freed} { error "eco detailed route: no net found in: $message" }
      puts "eco detailed route, attempt $attempt: DRT-1231, $freed more nets unrouted"
    }
  }
  if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
  }
  return [dict size $touched]
}

set touched 0
set markers 0
set rounds 0
if {$repair} {
  set touched [repair_round]
  set rounds 1
}

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------

# The route stage repairs antennas twice and leaves what the second
# detailed route broke again (9 nets up to a ratio of 861 in run 010).
# A third round here is the route stage's own: diodes by the detailed
# wires, then the router on the nets that changed.
# Run 014 left 2 nets after one round, so up to three are run.
proc antenna_rounds {label} {
  global build drc_report markers
  set antennas [check_antennas -report_file $build/reports/eco_antenna_${label}.rpt]
  set found $antennas
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    file delete $drc_report
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    if {[file exists $drc_report]} {
      set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
    }
    set antennas [check_antennas -report_file $build/reports/eco_antenna_${label}_$round.rpt]
    puts "antenna round $round after $label: $antennas nets left"
  }
  return $found
}
set antennas_routed [antenna_rounds first]

# A net named like an instance loses its parasitics in the timer, so
# such a net takes a suffix before each extraction.
proc rename_instance_nets {} {
  global block
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
  }
}

# Extraction drops the router's patches from the database in memory, so
# the first round's result is extracted in a session of its own, as in
# the partition's close stage. A second round runs where it still misses.
proc extract_apart {odb spef} {
  global rcx_rules
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "source flow/common/cut_resistance.tcl"
  puts $file "read_db $odb"
  puts $file "set_lef_cut_resistances"
  puts $file "extract_parasitics -ext_model_file $rcx_rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -no_splash -threads [sta::thread_count] -exit $script >@ stdout 2>@ stderr
}
# Each round routes every net again (about 50 minutes at 8 threads), so
# the number of rounds is set per run. Run 016 ran one.
set eco_rounds 1
set middle "round1   not run"
if {$rounds == 1} {
  rename_instance_nets
  write_db $build/eco_round1.odb
  extract_apart $build/eco_round1.odb $build/eco_round1.spef
  read_scaled_spef $build/eco_round1.spef
  set middle [slack_summary round1]
  puts $middle
  lassign [worst_hold_inside slow] hold_slow edge_slow
  lassign [worst_hold_inside fast] hold_fast edge_fast
  set_case_analysis 0 [get_ports scan_en]
  set setup_func [sta::time_sta_ui [sta::worst_slack_scene slow max]]
  unset_case_analysis [get_ports scan_en]
  set setup_shift [shift_setup_slack]
  puts [format "round1   setup %.3f with scan_en 0, %.3f with scan_mode 1" $setup_func $setup_shift]
  if {$eco_rounds > 1 && ($hold_slow < 0.0 || $hold_fast < 0.0 || $setup_func < 0.0 || $setup_shift < 0.0)} {
    incr touched [repair_round]
    set rounds 2
    antenna_rounds second
  }
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

# The partition obstructions served the routes alone.
foreach obstruction $laid {
  odb::dbObstruction_destroy $obstruction
}

check_placement -verbose
check_macros
check_supplies 0
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
write_stage eco
if {![design_is_routed]} {
  error "dxe_top has unrouted nets after the repair"
}

rename_instance_nets

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco.spef
read_scaled_spef $build/eco.spef
set after [slack_summary after]
puts $after

set file [open $build/reports/eco_summary.txt w]
puts $file $before
puts $file $decision
puts $file $middle
puts $file $after
puts $file [format "%-24s %8d" "repair rounds" $rounds]
puts $file [format "%-24s %8d" "nets routed again" $touched]
puts $file [format "%-24s %8d" "drc markers" $markers]
puts $file [format "%-24s %8d" "antenna nets before" $antennas_routed]
puts $file [format "%-24s %8d" "antenna violations" $antennas]
close $file
