# ============================================================
# route_close.tcl    Channel partition timing closure on the routed wires
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master
read_db $build/5_named.odb
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sign-off takes the kit's nominal extraction rules with capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one, so the
# repair reads the same scaling, written into each SPEF's unit line.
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

set setup_margin 0.05
set hold_margin  0.05
set rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set drt_report   $reports/5_close_drc.rpt

proc slack_summary {label} {
  format "%-8s hold slow %7.3f  fast %7.3f  setup slow %7.3f  tns %9.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
}

# ------------------------------------------------------------
# Clock repeaters for far spare flip-flops
# ------------------------------------------------------------

# Spare flip-flops far from their tree driver get a clock repeater.
# The floorplan puts spare groups in the channels below the shadow SRAMs,
# where no other register stands, so the tree builder hangs their
# flip-flops on leaf nets whose other sinks lie up to 810 um away
# (spare_1004_11 took its clock at 150.7 ps against 150, run 015).
# The far spare flip-flops of each such net get one sg13g2_buf_8 at the
# first legal point near half-way between the driver and their centre.
proc legal_point {x y} {
  global block dbu
  set margin [expr {round(12.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 0 }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
  }
  set core [$block getCoreArea]
  expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}
}

proc repeat_far_spare_clocks {limit_um} {
  global block dbu
  set far [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found dx dy
      lassign [$iterm getAvgXY] found sx sy
      set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
      if {$distance > $limit_um} {
        dict lappend far [$net getName] $iterm
        puts [format "spare clock sink %s: %.0f um from %s" [$inst getName] $distance [[$driver getInst] getName]]
      }
    }
  }
  set count 0
  dict for {name iterms} $far {
    set net [$block findNet $name]
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found sx sy
      set cx [expr {$cx + $sx / double([llength $iterms])}]
      set cy [expr {$cy + $sy / double([llength $iterms])}]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    # Candidates at a fraction of the Manhattan way, on the straight
    # line and on the two L-shaped paths, nearest half-way first.
    set point ""
    set run_x [expr {$cx - $dx}]
    set run_y [expr {$cy - $dy}]
    set length [expr {abs($run_x) + abs($run_y)}]
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
      set along [expr {$fraction * $length}]
      set candidates [list [list [expr {$dx + $fraction * $run_x}] [expr {$dy + $fraction * $run_y}]]]
      foreach first {x y} {
        if {$first eq "x"} {
          set leg [expr {min($along, abs($run_x))}]
          set x [expr {$dx + ($run_x < 0 ? -$leg : $leg)}]
          set rest [expr {$along - $leg}]
          set y [expr {$dy + ($run_y < 0 ? -$rest : $rest)}]
        } else {
          set leg [expr {min($along, abs($run_y))}]
          set y [expr {$dy + ($run_y < 0 ? -$leg : $leg)}]
          set rest [expr {$along - $leg}]
          set x [expr {$dx + ($run_x < 0 ? -$rest : $rest)}]
        }
        lappend candidates [list $x $y]
      }
      foreach candidate $candidates {
        lassign $candidate x y
        set x [expr {round($x)}]
        set y [expr {round($y)}]
        if {[legal_point $x $y]} { set point [list $x $y]; break }
      }
      if {$point ne ""} break
    }
    if {$point eq ""} {
      error "no legal point for the clock repeater of net $name"
    }
    set buffer "clkrepeat_spare_$count"
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins \
      -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
      -buffer_name $buffer -net_name "${buffer}_net"
    puts [format "%s* on %s at (%.1f, %.1f) um for %d spare flip-flops" $buffer $name \
      [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [llength $pins]]
    incr count
  }
  return $count
}

# ------------------------------------------------------------
# Repair on scaled parasitics
# ------------------------------------------------------------

# One round: repair on the scaled extraction, route again every net at
# a new, moved or resized cell, then antenna rounds. Run 011's single
# round went from -1.385 to -0.196 ns and left 8 BIST background paths
# and 7 pattern input antennas, so a second round runs where the new
# extraction still misses setup or hold, and the antenna rounds repair
# with three iterations each, up to four times.
proc repair_round {round} {
  global block dbu setup_margin hold_margin drt_report reports
  global_route -start_incremental

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # The repeaters are inserted after the snapshot above, so that the
  # clock nets they split are routed again with the repair's nets.
  if {$round == 1} {
    puts "round $round: clock repeaters for far spare flip-flops: [repeat_far_spare_clocks 450]"
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
  # No mirroring: at the top, optimize_mirroring flipped 10,289 routed
  # cells, whose wires then missed their pins (DRT-1231, run 010).
  detailed_placement -max_displacement {1000 500}

  # Every net at a new, moved or resized cell loses its wires and is
  # routed anew.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: nets routed again after repair: [dict size $touched]"
  # The routed wires already fill some tiles past the global router's
  # capacity, so the second round's incremental route can end with a few
  # tiles over (GRT-0116, run 023). The detailed router settles them, and
  # its markers are counted below.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_close_congestion_round$round.rpt
  global_connect

  detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1

  for {set pass 1} {$pass <= 4} {incr pass} {
    set antennas [check_antennas -report_file $reports/5_close_antenna.rpt]
    puts "round $round, antenna pass $pass: $antennas nets"
    if {!$antennas} break
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    global_connect
    detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1
  }
  return [dict size $touched]
}

# Nets that the repair splits or moves lose their extracted parasitics.
# Without an estimate they were timed by wire load models (EST-0027), so
# run 015's first round met setup on nets that its extraction then read
# 0.85 ns short. They are estimated from placement, whose 0.173 fF/um
# matched the nominal extraction within 3% on the 1,501 longest nets of
# run 015's routed partition, scaled as the extraction is.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
}
estimate_parasitics -placement

read_scaled_spef $build/5_named.spef
set before [slack_summary before]
puts $before
set touched [repair_round 1]

# Extraction drops the router's patches from the database in memory,
# so the first round's result is extracted in a session of its own.
proc extract_apart {odb spef} {
  global rcx_rules
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "extract_parasitics -ext_model_file $rcx_rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script >@ stdout 2>@ stderr
}
write_db $build/5_close_round1.odb
extract_apart $build/5_close_round1.odb $build/5_close.spef
read_scaled_spef $build/5_close.spef
set middle [slack_summary round1]
puts $middle
set rounds 1
if {[sta::worst_slack_scene slow max] < 0 || [sta::worst_slack_scene slow min] < 0 ||
    [sta::worst_slack_scene fast min] < 0} {
  set touched [expr {$touched + [repair_round 2]}]
  set rounds 2
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_legal $reports/5_close_legal.rpt
check_supplies
set antennas [check_antennas -report_file $reports/5_close_antenna.rpt]
set markers 0
if {[file exists $drt_report]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drt_report]]]]
}
report_design_area
write_db $build/5_close.odb
if {![design_is_routed]} {
  error "the partition has unrouted nets"
}

if {$rounds > 1} {
  extract_apart $build/5_close.odb $build/5_close.spef
  read_scaled_spef $build/5_close.spef
}
set after [slack_summary after]
set file [open $reports/5_close_summary.txt w]
puts $file $before
puts $file $middle
puts $file $after
puts $file "repair_rounds       $rounds"
puts $file "nets_rerouted       $touched"
puts $file "drc_markers         $markers"
puts $file "antenna_violations  $antennas"
close $file
