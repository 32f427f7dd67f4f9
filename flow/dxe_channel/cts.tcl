# ============================================================
# cts.tcl    Channel partition clock tree and timing repair
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build   $::env(BUILD)
set reports $build/reports

read_libraries $sram_master {slow typ fast}
read_db $build/3_place.odb
read_constraints sdc/dxe_channel_flow.sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, at the leaves and
# along the trunk.
set cluster_size     8
set buffer_distance  100
set clock_buffers    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin      0.08

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -buf_list                 $clock_buffers \
  -apply_ndr none

# ------------------------------------------------------------
# Early SRAM clock
# ------------------------------------------------------------

# The tree delays the SRAM clock pins to the registers' mean arrival
# through a chain of delay buffers. The read path from the SRAM to its
# data register has far less slack than the paths into the SRAM (about
# 0.2 ns short against 2.7 ns spare after the first tree), so the SRAMs
# are taken off the chain and fed from the net ahead of it, by a trunk
# buffer and one buffer at each SRAM's channel mouth.
proc early_macro_clock {prefix locate} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set tap ""
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match delaybuf_* [$buffer getName]]} {
          set input [[[$buffer findITerm A] getNet] getFirstOutput]
          if {$input eq "NULL" || ![string match delaybuf_* [[$input getInst] getName]]} break
        }
        set net [[$buffer findITerm A] getNet]
        set tap $net
      }
      if {$tap ne ""} {
        dict lappend taps [$tap getName] [$inst getName] $iterm
      }
    }
  }

  set count 0
  set moved 0
  dict for {name sinks} $taps {
    set trunk     [odb::dbInst_create $block $master ${prefix}_trunk_$count]
    set trunk_net [odb::dbNet_create $block ${prefix}_trunk_$count]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect [$block findNet $name]
    [$trunk findITerm X] connect $trunk_net
    set xs {}
    set ys {}
    foreach {inst_name iterm} $sinks {
      dict lappend by_inst $inst_name $iterm
    }
    dict for {inst_name iterms} $by_inst {
      set leaf [odb::dbInst_create $block $master ${prefix}_$moved]
      set feed [odb::dbNet_create $block ${prefix}_$moved]
      $feed setSigType CLOCK
      [$leaf findITerm A] connect $trunk_net
      [$leaf findITerm X] connect $feed
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed
      }
      lassign [$locate [$block findInst $inst_name]] x y
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      lappend xs $x
      lappend ys $y
      incr moved [llength $iterms]
    }
    $trunk setLocation [lindex $xs 0] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $trunk setPlacementStatus PLACED
    unset by_inst
    incr count
  }

  # Leaf buffers and delay chains left without loads
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
      set removed 1
    }
  }
  return $moved
}

# The channel mouth of an SRAM, at the east edge of the blocked column
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set mouth_x [[$blockage getBBox] xMax]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc channel_mouth {sram} {
  global mouth_x row_height sram_channel_rows
  list $mouth_x [expr {[[$sram getBBox] yMin] - $sram_channel_rows * $row_height / 2}]
}
puts "SRAM clock pins moved ahead of the delay chain: [early_macro_clock sram_clock channel_mouth]"

# ------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------

# The builder balances the trees behind the clock gates against the
# free branches coarsely. In run 023 the registers behind the arrival
# queue's read gate, the shadow's capture gate and the compare gate
# took their clock up to 0.43 ns before the partition's mean at the
# slow corner (sign-off skew 0.547 ns, against the plan's 0.35 ns). Each
# leaf net whose registers arrive more than balance_tolerance before
# the mean gets a buffer ahead of its registers, one a round, until it
# lies within the tolerance. Late leaves are left as they are. This
# runs before the SDC is read again, whose port budgets refer to the
# register nearest the mean as it stands after the balance.
set balance_tolerance 0.10
set balance_rounds    8
set ::clock_tree_built 1

# The builder places its buffers over the blocked column too, and the
# legalizer moves them out by up to 870 um. In a trial of this stage
# the registers behind the arrival queue's read gate took their clock
# 0.2 ns earlier after legalization than before it, which undid their
# balance. The tree is legalized before its arrivals are measured.
if {[catch {detailed_placement -max_displacement {1000 500}} message]} {
  write_db $build/4_cts_failed.odb
  error "detailed placement of the tree: $message"
}
estimate_parasitics -placement

proc balance_early_leaves {tolerance rounds} {
  global reports
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set report [open $reports/4_cts_balance.txt w]
  puts $report [format "%-6s %-48s %6s %9s %9s" round leaf_net loads mean_ns leaf_ns]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure core_clk] name pins means
    if {![dict exists $means slow]} {
      error "clock balance: no slow core_clk arrival at the registers"
    }
    set mean [sta::time_sta_ui [dict get $means slow]]
    set leaves [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend leaves [[$iterm getNet] getName] \
        [list $pin [sta::time_sta_ui [dict get $corners slow]] $iterm]
    }
    set early 0
    dict for {net_name loads} $leaves {
      set sum 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign $load pin time iterm
        lassign [$iterm getAvgXY] found x y
        set sum   [expr {$sum + $time}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $loads]
      set leaf_mean [expr {$sum / $count}]
      if {$leaf_mean >= $mean - $tolerance} continue
      set name "clkbalance_${round}_$early"
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name \
        -load_pins [lmap load $loads { lindex $load 0 }] \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      puts $report [format "%-6d %-48s %6d %9.3f %9.3f" $round $net_name $count $mean $leaf_mean]
      incr early
    }
    incr added $early
    if {$early == 0} break
    estimate_parasitics -placement
  }
  puts $report "buffers added ahead of early leaves: $added in $round rounds"
  close $report
  if {$round == $rounds} {
    error "clock balance: leaves still early after $rounds rounds ($reports/4_cts_balance.txt)"
  }
  return $added
}
puts "clock balance buffers: [balance_early_leaves $balance_tolerance $balance_rounds]"

# Port budgets move to the mean register arrival once the tree exists.
read_constraints sdc/dxe_channel_flow.sdc
estimate_parasitics -placement

report_timing_summary $reports/4_cts_pre_repair_timing.txt slow

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

# Buffer removal would undo the SRAM feed buffers.
repair_design
repair_timing -setup -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# Wire and port buffers that repair drops over the SRAM column move
# out to its full width, as at placement.
if {[catch {detailed_placement -max_displacement {1000 500}} message]} {
  write_db $build/4_cts_failed.odb
  error "detailed placement after the tree: $message"
}
optimize_mirroring
check_legal $reports/4_cts_legal.rpt
global_connect
check_supplies

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement

# Register clock arrivals, SRAM clock pins aside
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
set file [open $reports/4_cts_clock.txt w]
puts $file [format "%-8s %10s %10s %10s %10s %8s" corner min_ns mean_ns max_ns spread_ns sinks]
foreach corner {slow typ fast} {
  set arrivals {}
  dict for {pin corners} $clock_pins {
    if {[dict exists $corners $corner]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $file [format "%-8s %10.3f %10.3f %10.3f %10.3f %8d" $corner $low \
    [sta::time_sta_ui [dict get $clock_means $corner]] $high [expr {$high - $low}] [llength $arrivals]]
}
close $file
puts [read [open $reports/4_cts_clock.txt]]

report_timing_summary $reports/4_cts_timing.txt slow
set file [open $reports/4_cts_timing.txt a]
puts $file [format "hold_worst_slack_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
puts $file [format "hold_slow_slack_ns    %.3f" [sta::time_sta_ui [sta::worst_slack_scene slow min]]]
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/4_cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/4_cts_hold_paths.rpt
report_design_area

write_db $build/4_cts.odb
