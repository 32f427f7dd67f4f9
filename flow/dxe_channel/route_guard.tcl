# ============================================================
# route_guard.tcl    Channel partition hold guard round on the routed wires
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master
read_db $build/5_close.odb
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Sign-off times the port budgets from a reference register that it
# picks at each corner, and read an input's fast hold 8.6 ps below the
# close stage's extraction in run 023 (-0.6 ps against +8.0 ps). This
# stage repairs timing once more where hold is under that guard.
#
# The round repairs timing paths only. The close stage's last
# incremental route can leave a net's global tree short of its pins
# where tiles were over capacity, and repair_design, which builds the
# tree of every net, stopped on one (RSZ-0074, run 023). A fresh global
# route of every net cures that but leaves guides that the detailed
# router refuses as congested (DRT-0352).
set hold_guard   0.02
set setup_margin 0.05
set hold_margin  0.05
set rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set drt_report   $reports/5_guard_drc.rpt

# ------------------------------------------------------------
# Extraction scaled as sign-off scales it
# ------------------------------------------------------------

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

proc slack_summary {label} {
  format "%-8s hold slow %7.3f  fast %7.3f  setup slow %7.3f  tns %9.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
}
estimate_parasitics -placement
read_scaled_spef $build/5_close.spef
set before [slack_summary before]
puts $before

set needed [expr {[sta::worst_slack_scene slow max] < 0 ||
                  [sta::time_sta_ui [sta::worst_slack_scene slow min]] < $hold_guard ||
                  [sta::time_sta_ui [sta::worst_slack_scene fast min]] < $hold_guard}]
set touched [dict create]
set markers 0

# ------------------------------------------------------------
# Repair round
# ------------------------------------------------------------

# One sg13g2_buf_1 ahead of each endpoint under the guard, as the
# extraction reads it. repair_timing -hold, which judges the nets it
# touches by estimate, left sample_wdata[60] at +8 ps extracted while
# reading +52 ps itself (run 023).
proc hold_buffers {guard} {
  global block
  set pins {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $guard \
                        -group_path_count 100 -endpoint_path_count 1] {
      set pin [$path_end pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      dict set pins [get_full_name $pin] $pin
    }
  }
  set count 0
  dict for {name pin} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set location [$inst getLocation]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name "guard_hold_$count" -net_name "guard_hold_${count}_net"
    puts "guard_hold_$count ahead of $name"
    incr count
  }
  return $count
}

# repair_timing stops where its estimate of the nets it touched meets
# setup. On the scan enable tree that estimate read +0.004 ns where the
# extraction then read -0.012 ns (run 024, scan_en into the scan enable
# pins through a chain of sg13g2_buf_1). Each sg13g2_buf_1 on a path
# from scan_en or scan_mode under the setup margin becomes an
# sg13g2_buf_2. Those ports have no hold check (sign-off holds them by
# case analysis, the flow's SDC sets a false path), so a faster tree
# costs no hold.
proc strengthen_scan_enable {margin} {
  set strong [[ord::get_db] findMaster sg13g2_buf_2]
  set swapped [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                      -from [get_ports {scan_en scan_mode}] -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      if {$cell eq "NULL" || [get_full_name $cell] eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
      if {[dict exists $swapped [$inst getName]]} continue
      $inst swapMaster $strong
      dict set swapped [$inst getName] 1
    }
  }
  return [dict size $swapped]
}

proc add_gate_diodes {report pass} {
  global block
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna report names an unknown instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set diode [odb::dbInst_create $block $master "antenna_guard_${pass}_$count"]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend nets $net
    incr count
  }
  close $file
  puts "guard round, pass $pass: $count diodes"
  return [lsort -unique $nets]
}


if {$needed} {
  global_route -start_incremental

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # The port budgets' reference register is chosen when the SDC is
  # read, so this session can read setup below the close stage's on the
  # same extraction: run 024 read -0.059 ns on scan_en into the scan
  # enable tree, where the close stage had read +0.031 ns. One repair
  # call left -0.012 ns, so repair is called again, up to three times,
  # while setup is missed.
  for {set call 0} {$call < 3 && [sta::worst_slack_scene slow max] < 0} {incr call} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
    puts [slack_summary "setup $call"]
  }
  puts "guard round: scan enable buffers made stronger: [strengthen_scan_enable $setup_margin]"
  puts "guard round: hold buffers [hold_buffers $hold_guard]"
  detailed_placement -max_displacement {1000 500}

  # every net at a new, moved or resized cell is routed anew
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
  puts "guard round: nets routed again after repair: [dict size $touched]"
  global_route -end_incremental -allow_congestion
  global_connect

  detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1

  # A diode beside each gate that check_antennas lists, and the net
  # routed anew. repair_antennas here rewrote the guides of every net
  # from a global route over capacity, which the detailed router then
  # refused (DRT-0352, run 023).
  for {set pass 1} {$pass <= 4} {incr pass} {
    set antennas [check_antennas -report_file $reports/5_guard_antenna.rpt]
    puts "guard round, antenna pass $pass: $antennas nets"
    if {!$antennas} break
    global_route -start_incremental
    set nets [add_gate_diodes $reports/5_guard_antenna.rpt $pass]
    detailed_placement -max_displacement {1000 500}
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
    global_connect
    detailed_route -output_drc $drt_report -drc_report_iter_step 5 -verbose 1
  }
}

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_legal $reports/5_guard_legal.rpt
check_supplies
set antennas [check_antennas -report_file $reports/5_guard_antenna.rpt]
if {[file exists $drt_report]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drt_report]]]]
}
write_db $build/5_guard.odb
if {![design_is_routed]} {
  error "the partition has unrouted nets"
}

# Extraction drops the router's patches from the database in memory,
# so the result is extracted in a session of its own.
if {$needed} {
  set script $build/5_guard_extract.tcl
  set file [open $script w]
  puts $file "read_db $build/5_guard.odb"
  puts $file "extract_parasitics -ext_model_file $rcx_rules"
  puts $file "write_spef $build/5_guard.spef"
  close $file
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script >@ stdout 2>@ stderr
  read_scaled_spef $build/5_guard.spef
}
set after [slack_summary after]
set file [open $reports/5_guard_summary.txt w]
puts $file $before
puts $file $after
puts $file "repair_round        $needed"
puts $file "nets_rerouted       [dict size $touched]"
puts $file "drc_markers         $markers"
puts $file "antenna_violations  $antennas"
close $file
puts [read [open $reports/5_guard_summary.txt]]
if {[sta::worst_slack_scene slow min] < 0 || [sta::worst_slack_scene fast min] < 0 ||
    [sta::worst_slack_scene slow max] < 0} {
  error "the guard round leaves a timing miss: $after"
}
