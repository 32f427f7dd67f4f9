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
# Repair on scaled parasitics
# ------------------------------------------------------------

# One round: repair on the scaled extraction, route again every net at
# a new, moved or resized cell, then antenna rounds. Run 011's single
# round went from -1.385 to -0.196 ns and left 8 BIST background paths
# and 7 pattern input antennas, so a second round runs where the new
# extraction still misses setup or hold, and the antenna rounds repair
# with three iterations each, up to four times.
proc repair_round {round} {
  global block setup_margin hold_margin drt_report reports
  global_route -start_incremental

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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
  global_route -end_incremental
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
