# ============================================================
# cts.tcl    Clock trees and timing repair of dxe_top
# ============================================================

source flow/dxe_top/setup.tcl

read_backend_stage placed
read_top_sdc

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# The partitions' clock pins carry their internal insertion delay as
# a clock tree path in their Liberty view. The tree builder reads it,
# drives those pins early by that much and delays the register tree of
# the top to meet the partitions' flops.
set cluster_size    8
set buffer_distance 300
set clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The spare cells' tie nets are no clocks, but dont_touch would stop
# the tree builder on any spare it passes, so the mark is lifted here
# and set again before the database is written.
unset_dont_touch [get_cells spare_*]

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -buf_list                 $clock_buffers \
  -apply_ndr                none

# The tree builder clones a clock gate or clock mux that drives both
# macros and registers, one copy for each kind. In run 010 the copy of
# u_log1's port B clock mux came without its A1 input, which left the
# log macro's port B without core_clk in memory BIST (sign-off: structure,
# equiv, rtl and the tap_bist gate-level run failed). Each copy's
# inputs are checked against its original's and joined where missing.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} continue
  set original [[ord::get_db_block] findInst $original_name]
  if {$original eq "NULL"} {
    error "clock tree copy [$inst getName] has no original $original_name"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set net [[$original findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock tree copy [$inst getName]: $pin is open on the original too"
    }
    $iterm connect $net
    puts "clock tree copy [$inst getName]: $pin joined to [$net getName]"
    incr joined
  }
}
puts "clock tree copies: $joined open inputs joined"

# ------------------------------------------------------------
# Fanout of the tree's own buffers
# ------------------------------------------------------------

# The builder gave each small gated tree (32 registers behind a log
# read clock gate) one buffer, against the cells' fanout limit of 8
# (run 012). Such a buffer's loads are split, in order of x, among
# buffers of 8 loads at most.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc split_clock_fanout {cluster_size} {
  global block dbu
  set split 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $cluster_size} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($cluster_size)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set xs 0
      set ys 0
      foreach load $group {
        lassign $load x y load_inst mterm
        lappend pins [sta::find_pin "[$load_inst getName]/$mterm"]
        incr xs $x
        incr ys $y
      }
      set location [list [expr {$xs / double([llength $group]) / $dbu}] [expr {$ys / double([llength $group]) / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location $location \
        -buffer_name "clksplit_$split" -net_name "clksplit_net_$split"
      incr split
    }
    puts "clock net [$net getName]: [llength $loads] loads split among $groups buffers"
  }
  puts "clock buffers added to split fanout: $split"
}
split_clock_fanout $cluster_size

# ------------------------------------------------------------
# Far sinks on the tree's upper nets
# ------------------------------------------------------------

# A register or clock gate hung on a net of the tree's upper levels can
# lie far from its driver: u_reset.stage2_ch1 sat 1,357 um from it and
# took its clock at a slew of 499 ps at the typical corner, against
# 150 ps (run 012). Each sink more than 450 um from the driver of such
# a net gets repeaters on its branch, one every 500 um or so.
proc repeat_far_sinks {} {
  global block dbu
  set repeated 0
  foreach net [$block getNets] {
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[regexp {^(clkbuf|delaybuf|clksplit)_} [[$iterm getInst] getName]]} {
        incr buffers
      } elseif {[[[$iterm getInst] getMaster] getType] ne "BLOCK" &&
                ![string match clkload* [[$iterm getInst] getName]] &&
                ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || !$buffers || ![llength $sinks]} continue
    if {![regexp {^(clkbuf|delaybuf|clksplit)_} [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sx sy
      set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
      if {$distance <= 450.0} continue
      set count [expr {int(ceil($distance / 500.0)) - 1}]
      set count [expr {max(1, $count)}]
      set load_iterm $sink
      # from the sink back toward the driver, each repeater driving the
      # last; each takes its input from the original net
      for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set x [expr {($dx + $fraction * ($sx - $dx)) / double($dbu)}]
        set y [expr {($dy + $fraction * ($sy - $dy)) / double($dbu)}]
        set name "clkrepeat_$repeated"
        set load [sta::find_pin "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
          -load_pins [list $load] -location [list $x $y] -buffer_name $name -net_name "${name}_net"
        # the new buffer drives the load now; its input is the next load
        set repeater ""
        foreach iterm [[$load_iterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set repeater [$iterm getInst] }
        }
        if {$repeater eq "" || [$repeater getName] eq [[$driver getInst] getName]} {
          error "clock repeater for [[$sink getInst] getName] was not inserted"
        }
        set load_iterm [$repeater findITerm A]
        incr repeated
      }
      puts [format "clock sink %s: %.0f um from its driver, %d repeaters" \
        [[$sink getInst] getName] $distance $count]
    }
  }
  puts "clock repeaters for far sinks: $repeated"
}
repeat_far_sinks

# ------------------------------------------------------------
# Clock nets whose registers span the die
# ------------------------------------------------------------

# The tck tree clocks about 50 registers, spread between the TAP, its
# bridge and the reset synchronizers 1.4 mm apart, and the builder's
# leaf nets each took registers from several of those places: sign-off
# run 019 found a clock slew of 256.4 ps at the typical corner (150 ps
# allowed) on 13 TAP registers, and a development run of the tree put
# four tck leaf nets' registers 791 to 1,370 um from their buffer. On a
# leaf net with a register more than 500 um from its driver, the
# registers beyond 250 um are grouped with those within 150 um of each
# other, and each group gets a buffer at its centre, with repeaters
# every 500 um or so on the way to it. Clock gates, inverters, buffers
# and macros on such a net stay on it. The core_clk and host_clk trees
# are left alone, since a register moved onto buffers of its own there
# would arrive 0.2 ns late against the flat skew target; their slew
# passed sign-off in run 019.
proc split_far_leaves {} {
  global block dbu
  set groups_made 0
  set repeaters 0
  foreach net [$block getNets] {
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set master [[$iterm getInst] getMaster]
      # clock gates, buffers, inverters and macros stay where they are
      if {[$master isSequential] && ![regexp {lgcp} [$master getName]]} { lappend registers $iterm }
    }
    if {$driver eq "" || ![llength $registers] || ![string match *tck* [$net getName]]} continue
    if {![regexp {^(clkbuf|delaybuf|clksplit|clkrepeat)_} [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set farthest 0.0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > 250.0} { lappend far [list $x $y $iterm] }
    }
    if {$farthest <= 500.0} continue
    set net_name [$net getName]
    while {[llength $far]} {
      lassign [lindex $far 0] x0 y0
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) <= 150.0} { lappend group $sink } else { lappend rest $sink }
      }
      set far $rest
      set xs 0
      set ys 0
      set pins {}
      foreach sink $group {
        lassign $sink x y iterm
        incr xs $x
        incr ys $y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set cx [expr {$xs / double([llength $group])}]
      set cy [expr {$ys / double([llength $group])}]
      set name "clkleaf_$groups_made"
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $pins \
        -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $name -net_name "${name}_net"
      incr groups_made
      # repeaters from the group's buffer back toward the driver, each
      # found as the driver of the last one's net
      set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
      set count [expr {int(ceil($distance / 500.0)) - 1}]
      set load_iterm [lindex [lindex $group 0] 2]
      for {set step $count} {$step >= 0} {incr step -1} {
        set driver_inst ""
        foreach iterm [[$load_iterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set driver_inst [$iterm getInst] }
        }
        if {$driver_inst eq "" || [$driver_inst getName] eq [[$driver getInst] getName]} {
          error "clock leaf buffer for $net_name was not inserted"
        }
        set load_iterm [$driver_inst findITerm A]
        if {$step == 0} break
        set fraction [expr {double($step) / ($count + 1)}]
        set rx [expr {($dx + $fraction * ($cx - $dx)) / double($dbu)}]
        set ry [expr {($dy + $fraction * ($cy - $dy)) / double($dbu)}]
        set repeater "clkleafrep_$repeaters"
        set load [sta::find_pin "[[$load_iterm getInst] getName]/A"]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [list $load] \
          -location [list $rx $ry] -buffer_name $repeater -net_name "${repeater}_net"
        incr repeaters
      }
      puts [format "clock leaf %s: %d registers %.0f um from its driver get %s and %d repeaters" \
        $net_name [llength $group] $distance $name $count]
    }
  }
  puts "clock leaf groups split off: $groups_made, repeaters: $repeaters"
}
split_far_leaves

# ------------------------------------------------------------
# Trunk from the clock port
# ------------------------------------------------------------

# core_clk enters at the die's southwest corner. No top wire crosses a
# partition, so the trunk to the tree's root runs 3.5 mm: north through
# the west channel, then east along the spine. The builder's wire
# repair, which estimates clock wires at Metal5's resistance, left it
# as two repeaters, the first 900 um east of the port in the strip
# under u_ch2, the second driving a route of about 3.4 mm round u_ch2:
# extracted, that stage took 0.785 ns at the slow corner (run 023), in
# every register's insertion (flat 5.159 ns, against 5.1). The trunk's
# repeaters are placed anew along the route it must take: the first
# beside the port, then one every trunk_piece um or less along the west
# channel and the spine below the log macros, the last left at the
# fork where the builder put it. Pieces of about 1.2 mm gave the
# least delay in an estimate from run 023's extracted trunk (0.6 ns of
# wire over 3.4 mm): a repeater costs 0.10 to 0.15 ns.
set trunk_piece 1200.0

proc repeat_clock_trunk {port piece} {
  global block dbu
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # The trunk: buffers, each the only load of the net before it
  set buffers {}
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
  if {[llength $buffers] < 2} {
    error "clock trunk: expected two repeaters or more after $port, found [llength $buffers]"
  }
  # The last repeater stays where the builder put it, at the fork of
  # the tree's first branches, so that every branch gains alike.
  lassign [[lindex $buffers end] getLocation] xe ye
  set xe [expr {$xe / double($dbu)}]
  set ye [expr {$ye / double($dbu)}]

  # The west channel and the spine, from the partitions and log macros
  set core [$block getCoreArea]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set west_edge ""
  set spine_low ""
  set macro_low ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set b [$inst getBBox]
    if {$master eq "dxe_channel"} {
      set west_edge [expr {$west_edge eq "" ? [$b xMin] : min($west_edge, [$b xMin])}]
      if {[$b yMax] < $mid_y} {
        set spine_low [expr {$spine_low eq "" ? [$b yMax] : max($spine_low, [$b yMax])}]
      }
    } elseif {[string match RM_IHPSG13_2P_* $master]} {
      set macro_low [expr {$macro_low eq "" ? [$b yMin] : min($macro_low, [$b yMin])}]
    }
  }
  if {$west_edge eq "" || $spine_low eq "" || $macro_low eq ""} {
    error "clock trunk: partitions or log macros not found"
  }
  set west_x  [expr {([$core xMin] + $west_edge) / 2.0 / $dbu}]
  set spine_y [expr {($spine_low + $macro_low) / 2.0 / $dbu}]
  set path [list [list $x0 $y0] [list $west_x $y0] [list $west_x $spine_y] \
    [list $xe $spine_y] [list $xe $ye]]

  set legs {}
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  proc point_at {legs distance} {
    foreach leg $legs {
      lassign $leg from to size
      if {$distance <= $size || $leg eq [lindex $legs end]} {
        set t [expr {$size > 0 ? min(1.0, $distance / $size) : 0.0}]
        return [list [expr {[lindex $from 0] + $t * ([lindex $to 0] - [lindex $from 0])}] \
                     [expr {[lindex $from 1] + $t * ([lindex $to 1] - [lindex $from 1])}]]
      }
      set distance [expr {$distance - $size}]
    }
  }

  # First repeater beside the port, the last at the fork, the
  # others in between.
  set first [lindex $buffers 0]
  set last  [lindex $buffers end]
  set middle [lrange $buffers 1 end-1]
  set start 50.0
  set pieces [expr {max(int(ceil(($length - $start) / $piece)), [llength $middle] + 1)}]
  set step [expr {($length - $start) / $pieces}]
  set places {}
  for {set k 1} {$k < $pieces} {incr k} {
    lappend places [point_at $legs [expr {$start + $k * $step}]]
  }
  proc put {inst point} {
    global dbu
    $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  put $first [point_at $legs $start]
  # Existing middle repeaters take the first places; new ones the rest,
  # each inserted ahead of the last repeater, from the end backwards.
  set index 0
  foreach inst $middle {
    put $inst [lindex $places $index]
    incr index
  }
  set added 0
  # insert_buffer appends a number to the names it is given, so each
  # new repeater is found as the driver of the pin it was put ahead of.
  set next [$last findITerm A]
  for {set k [expr {[llength $places] - 1}]} {$k >= $index} {incr k -1} {
    set name "clktrunk_$k"
    lassign [lindex $places $k] x y
    insert_buffer -buffer_cell sg13g2_buf_16 \
      -load_pins [list [sta::find_pin "[[$next getInst] getName]/[[$next getMTerm] getName]"]] \
      -location [list $x $y] -buffer_name $name -net_name "${name}_net"
    set next [[[[$next getNet] getFirstOutput] getInst] findITerm A]
    incr added
  }
  puts [format "clock trunk from %s: %.0f um by the west channel (x %.0f) and the spine (y %.0f),\
    %d repeaters moved, %d added, pieces of %.0f um" $port $length $west_x $spine_y \
    [llength $buffers] $added $step]
}
repeat_clock_trunk core_clk $trunk_piece

set ::clock_tree_built 1
read_top_sdc
estimate_parasitics -placement
source flow/dxe_top/clock_report.tcl

# ------------------------------------------------------------
# Partition clock latency
# ------------------------------------------------------------

# The builder drives the partitions' clock pins early by the maximum
# clock tree path of their view, which puts their latest registers in
# step with the top flops' mean. The partition's own registers spread
# 0.31 ns below that (partition run 018), and routing put the top flops
# another 0.2 ns later against the partition pins (run 017: top flops
# 4.40 to 4.98 ns, partition registers 4.11 to 4.49 ns, flat skew
# 0.872 ns). Each partition pin gets repeaters ahead of it until its
# latest registers lie 0.15 ns after the top flops' mean. More would
# cost the pattern and frame inputs their hold, which no repair reaches
# (sign-off run 017: +0.095 ns at u_ch3/frm_dbi[18], fast corner).
proc top_flop_mean {} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means slow]} { error "partition clock latency: no slow core_clk mean at the top flops" }
  return [sta::time_sta_ui [dict get $means slow]]
}

proc delay_partition_clocks {lag} {
  global block build
  set paths  [partition_insertion slow]
  set report [open $build/reports/cts_partition_delay.txt w]
  set added 0
  foreach partition {u_ch0 u_ch1 u_ch2 u_ch3} {
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} { error "partition clock latency: no $partition" }
    set pin_name "$partition/core_clk"
    for {set count 0} {$count < 8} {incr count} {
      set mean   [top_flop_mean]
      set latest [expr {[sta::time_sta_ui [pin_arrival [sta::find_pin $pin_name] slow max]] + [dict get $paths max]}]
      set short  [expr {$mean + $lag - $latest}]
      puts $report [format "%s: top flops' mean %.3f ns, latest registers %.3f ns, short by %.3f ns" \
        $partition $mean $latest $short]
      if {$short < 0.06} break
      set iterm [$inst findITerm core_clk]
      lassign [$iterm getAvgXY] found x y
      set name "clkdelay_${partition}_$count"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] \
        -load_pins [list [sta::find_pin $pin_name]] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name $name -net_name "${name}_net"
      estimate_parasitics -placement
      incr added
    }
  }
  puts $report "repeaters added ahead of the partition clock pins: $added"
  close $report
  puts [read [open $build/reports/cts_partition_delay.txt]]
}
delay_partition_clocks 0.15

# ------------------------------------------------------------
# Port B clock of the log macros in memory BIST
# ------------------------------------------------------------

# In memory BIST each log macro's port B runs on core_clk through its
# clock mux (A1). The builder fed A1 from the end of a 16-buffer delay
# chain, so port B took core_clk 3.5 ns after the BIST bus registers
# that drive its BIST pins (mbist hold -2.97 ns, run 012). A1 of every
# copy of the mux is fed instead from the core_clk tree buffer within
# 400 um (else 700 um) whose arrival is latest in time for its target,
# and the chain left without loads is removed. Func and scan_shift hold
# the mux at A0 (host_clk), so this changes only mbist.
#
# The copy that clocks the macro aims port B 1.6 ns ahead of the BIST
# registers' mean, and a copy that clocks only registers (the b_dout
# capture registers among them) aims them at that mean: the read takes
# 6.94 ns from B_CLK at the slow corner and about 1.6 ns of wire to the
# b_dout registers. Run 019 aimed 1.0 ns, of which sign-off found 0.38
# ns between B_CLK and the b_dout register (mbist setup -0.065 ns at
# u_log1.b_dout[30]): the capture clock's early derate and the routed
# tree took the rest. Port B's BIST inputs had 3.42 ns of setup slack
# or more at the tree with 1.0 ns (development run on the partition's
# clock-tree views), so the 0.6 ns more comes out of them. The delay after
# each copy is counted from its A0 input, mux included: in run 017 it
# was counted from the output of whichever copy gave the least, which
# left the mux (0.51 ns into a long wire) out, and port B took core_clk
# 0.7 ns after the b_dout registers (mbist -1.180 ns, with the read
# data's 6.94 ns from B_CLK at the slow corner).
proc slow_clock_time {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key key_clock corner edge
    if {$key_clock eq $clock && $corner eq "slow" && $edge eq "rise"} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# tree buffers and mux copies left driving nothing
proc remove_loadless_clock_cells {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)_|^clone_\d+_u_log\d\.u_b_clk_mux} [$inst getName]]} continue
      set output ""
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      if {$output eq ""} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

# sink pins below a clock net, through the tree's buffers
proc clock_sinks {driver} {
  set sinks {}
  set pending [list [$driver getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {^sg13g2_buf_} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set ::port_b_lead 1.6
proc feed_port_b_clocks {cluster_size} {
  global block dbu build
  # arrivals are read after a timing update
  sta::worst_slack_cmd max
  set bist_times {}
  foreach pin [get_pins -hierarchical u_bist.*/CLK] {
    set time [slow_clock_time $pin core_clk max]
    if {$time ne ""} { lappend bist_times $time }
  }
  if {[llength $bist_times] < 10} {
    error "port B feed: core_clk reaches only [llength $bist_times] BIST register clock pins"
  }
  set bist_mean [expr {[tcl::mathop::+ {*}$bist_times] / [llength $bist_times]}]

  # core_clk tree buffers as candidates: arrival, location, loads
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_.*core_clk} [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/X"]
    set time [slow_clock_time $pin core_clk max]
    if {$time eq ""} continue
    lassign [$output getAvgXY] found x y
    lappend candidates [list $time $x $y [$output getNet] [expr {[llength [[$output getNet] getITerms]] - 1}]]
  }

  set feed_report [open $build/reports/cts_port_b_feed.txt w]
  puts $feed_report [format "BIST register mean arrival, slow: %.3f ns" $bist_mean]
  set fed 0
  set log_macros {}
  foreach cell [get_cells -hierarchical *u_log?.u_macro] { lappend log_macros [get_full_name $cell] }
  foreach macro [lsort $log_macros] {
    regexp {^(u_log\d)\.} $macro -> log
    set muxes {}
    foreach inst [$block getInsts] {
      if {[regexp "^(clone_\\w+_)?${log}\\.u_b_clk_mux\\.u_cell\$" [$inst getName]]} { lappend muxes $inst }
    }
    if {![llength $muxes]} { error "port B feed: no clock mux for $macro" }
    set old_time [slow_clock_time [sta::find_pin "[[lindex $muxes 0] getName]/A1"] core_clk max]
    # each copy of the mux from the nearest ring of buffers that has one
    # in time: 400 um, then 700
    set chosen {}
    set targets {}
    foreach mux $muxes {
      # host_clk from A0 to the copy's sinks stands for the part of the
      # tree after the mux
      set at_mux [slow_clock_time [sta::find_pin "[$mux getName]/A0"] host_clk max]
      if {$at_mux eq ""} { error "port B feed: no host_clk arrival at [$mux getName]/A0" }
      set sinks [clock_sinks [$mux findITerm X]]
      if {![llength $sinks]} {
        # the wrapper's mux, when the builder's copy had taken its loads
        set a1 [$mux findITerm A1]
        if {[$a1 getNet] ne "NULL"} { $a1 disconnect }
        $a1 connect [[$mux findITerm A0] getNet]
        lappend targets "[$mux getName] drives nothing, A1 tied to A0"
        continue
      }
      set macro_pin ""
      set register_times {}
      foreach sink $sinks {
        set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        if {$name eq "$macro/B_CLK"} { set macro_pin $name; continue }
        if {[[[$sink getInst] getMaster] isBlock]} continue
        set time [slow_clock_time [sta::find_pin $name] host_clk max]
        if {$time ne ""} { lappend register_times $time }
      }
      if {$macro_pin ne ""} {
        set after [expr {[slow_clock_time [sta::find_pin $macro_pin] host_clk max] - $at_mux}]
        set target [expr {$bist_mean - $::port_b_lead - $after}]
        set aim "macro"
      } elseif {[llength $register_times]} {
        set after [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $at_mux}]
        set target [expr {$bist_mean - $after}]
        set aim "[llength $register_times] registers"
      } else {
        error "port B feed: [$mux getName] reaches neither $macro/B_CLK nor a register"
      }
      lappend targets [format "%s to the %s, after the mux %.3f, target %.3f" [$mux getName] $aim $after $target]
      lassign [$mux getLocation] mx my
      set best ""
      foreach reach {400.0 700.0} {
        foreach candidate $candidates {
          lassign $candidate time x y net loads
          if {$time > $target || $loads + [llength $muxes] > $cluster_size} continue
          if {hypot($x - $mx, $y - $my) > $reach * $dbu} continue
          if {$best eq "" || $time > [lindex $best 0]} { set best $candidate }
        }
        if {$best ne ""} break
      }
      # Where none is in time, the earliest within 700 um serves: left
      # on the builder's chain, u_log3's port B took core_clk about 1.8
      # ns after the BIST registers' mean at the first tree of run 020.
      if {$best eq ""} {
        foreach candidate $candidates {
          lassign $candidate time x y net loads
          if {$loads + [llength $muxes] > $cluster_size} continue
          if {hypot($x - $mx, $y - $my) > 700.0 * $dbu} continue
          if {$best eq "" || $time < [lindex $best 0]} { set best $candidate }
        }
        if {$best eq ""} { error "port B feed: no tree buffer within 700 um of [$mux getName]" }
        puts $feed_report [format "%s: no tree buffer within 700 um arrives by %.3f ns; the earliest, at %.3f ns, serves" \
          [$mux getName] $target [lindex $best 0]]
      }
      set a1 [$mux findITerm A1]
      if {[$a1 getNet] ne "NULL"} { $a1 disconnect }
      $a1 connect [lindex $best 3]
      lappend chosen [format "%s from %s at %.3f ns" [$mux getName] [[lindex $best 3] getName] [lindex $best 0]]
      incr fed
    }
    puts $feed_report [format "%s: A1 at %.3f ns; %s; %s" \
      $macro $old_time [join $targets "; "] [join $chosen "; "]]
  }

  puts $feed_report "tree buffers and mux copies removed with no load left: [remove_loadless_clock_cells]"
  close $feed_report
}
# Each macro's B_CLK and B_BIST_CLK get a mux of their own beside the
# macro, from the same A0 and select nets as the wrapper's mux, which
# keeps the b_dout registers. The builder's tree after the wrapper's
# mux took 0.8 ns (run 019, first attempt), so port B could not be
# clocked ahead of those registers by the read's need.
proc split_macro_clock_muxes {} {
  global block dbu
  set split 0
  foreach name [lsort [lmap cell [get_cells -hierarchical *u_log?.u_macro] {get_full_name $cell}]] {
    set macro [$block findInst $name]
    regexp {^(u_log\d)\.} [$macro getName] -> log
    set original [$block findInst "${log}.u_b_clk_mux.u_cell"]
    if {$original eq "NULL"} { error "macro clock mux: no ${log}.u_b_clk_mux.u_cell" }
    set mux  [odb::dbInst_create $block [$original getMaster] "clone_macro_${log}.u_b_clk_mux.u_cell"]
    set net  [odb::dbNet_create $block "${log}.b_clk_macro"]
    $net setSigType CLOCK
    foreach pin {A0 S} {
      [$mux findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$mux findITerm A1] connect [[$original findITerm A1] getNet]
    [$mux findITerm X] connect $net
    foreach pin {B_CLK B_BIST_CLK} {
      set iterm [$macro findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    set clock_pin [$macro findITerm B_CLK]
    lassign [$clock_pin getAvgXY] found px py
    set box [$macro getBBox]
    if {$py - [$box yMin] < [$box yMax] - $py} {
      set y [expr {[$box yMin] - round(10.0 * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(10.0 * $dbu)}]
    }
    $mux setLocation $px $y
    $mux setPlacementStatus PLACED
    incr split
  }
  puts "macro clock muxes added: $split"
}
split_macro_clock_muxes
puts "clock cells left without a load: [remove_loadless_clock_cells]"

feed_port_b_clocks $cluster_size
puts [read [open $build/reports/cts_port_b_feed.txt]]
estimate_parasitics -placement


write_clock_report $build/reports/cts_clock_pre_repair.txt

utl::teeFileBegin $build/reports/cts_pre_repair.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 3
utl::teeFileEnd

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

set hold_margin 0.08

repair_design_all_modes
# Setup is repaired as sign-off times func, with scan_en low. Left free,
# scan_en into the scan enables is the worst path and the repair spends
# itself on it (run 010), while a functional path 1.9 ns short went
# unrepaired to the routed database.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_en]
# then the reset trees as scan_shift times them
puts [format "shift reset setup before repair: %.3f ns" [shift_setup_slack]]
repair_in_shift -setup -skip_buffer_removal -repair_tns 100
puts [format "shift reset setup after repair: %.3f ns" [shift_setup_slack]]

# The pattern and frame nets run 40 um from the die edge to the
# partitions' outer pins through the port buffers, which fill 63% of the
# one row there. Hold buffers on them would not fit that row (DPL-0036
# on 698 of the first tree's 2,972 hold buffers, when the row was
# missing), so their hold rests on the port buffer's delay and on the
# tree, which must clock the partitions no later than the top's flops.
set edge_nets [edge_port_nets]
set_dont_touch $edge_nets
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
# then hold as mbist times it, with port B of the log macros on core_clk
repair_in_mbist -hold -hold_margin $hold_margin -skip_buffer_removal
unset_dont_touch $edge_nets

if {[catch {detailed_placement} message]} {
  write_stage cts_failed
  error "detailed placement after the tree: $message"
}
optimize_mirroring
check_placement -verbose
global_connect
set_dont_touch [get_cells spare_*]

check_macros
check_supplies 0
check_endpoints

write_stage cts

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
write_clock_report $build/reports/cts_clock.txt

set file [open $build/reports/cts_timing.txt w]
foreach corner {slow fast} {
  puts $file [format "%-5s setup_worst_slack_ns  %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "%-5s setup_tns_ns          %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $file [format "%-5s hold_worst_slack_ns   %8.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  puts $file [format "%-5s hold_tns_ns           %8.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
close $file
puts [read [open $build/reports/cts_timing.txt]]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $build/reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/cts_hold_paths.rpt
report_design_area
