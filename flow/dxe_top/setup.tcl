# ============================================================
# setup.tcl    Views, constraints and checks for every stage
# ============================================================

set build    $::env(TOP_BUILD)
set views    $::env(TOP_CHANNEL_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Standard cells: the kit's Liberty (revision 0.1.4), as sign-off reads it
set cell_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_log RM_IHPSG13_2P_512x32_c2_bm_bist
set flow_sdc sdc/dxe_top_func.sdc
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
source flow/common/cut_resistance.tcl

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

proc read_top_lefs {} {
  global platform sram_dir sram_log views
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $views/dxe_channel.lef
  read_lef $sram_dir/lef/$sram_log.lef
}

# Timing at the top uses the slow corner alone, with the partitions by
# their slow Liberty view.
proc read_top_libs {} {
  global cell_libs platform sram_dir sram_log views
  read_liberty $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_log}_slow_1p08V_125C.lib
  read_liberty $views/dxe_channel_slow.lib
}

proc read_stage {name} {
  global build platform
  read_top_libs
  read_db $build/$name.odb
  source $platform/setRC.tcl
}

# From the clock tree on, hold is repaired at the fast corner, so the
# slow and fast views are read into one session.
proc read_top_corners {} {
  global cell_libs platform sram_dir sram_log views
  define_corners slow fast
  foreach {corner cells rams} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $cell_libs/$cells.lib
    read_liberty -corner $corner $sram_dir/lib/${sram_log}_$rams.lib
    read_liberty -corner $corner $views/dxe_channel_$corner.lib
  }
}

proc read_backend_stage {name} {
  global build platform
  read_top_corners
  read_db $build/$name.odb
  source $platform/setRC.tcl
}

proc write_stage {name} {
  global build
  write_db $build/$name.tmp.odb
  file rename -force $build/$name.tmp.odb $build/$name.odb
}

# ------------------------------------------------------------
# Partition clock latency
# ------------------------------------------------------------

# A partition's flops see its clock pin's arrival plus its internal
# insertion delay, which its Liberty view gives as the min and max
# clock tree path of core_clk. A view written with ideal clocks reads
# a minimum of zero and carries no insertion delay.
proc partition_insertion {corner} {
  global views
  set file [open $views/dxe_channel_$corner.lib]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set start [string first "${kind}_clock_tree_path" $text]
    if {$start < 0 || ![regexp {values\s*\(\s*"([-0-9.eE+]+)} \
        [string range $text $start [expr {$start + 200}]] -> value]} {
      error "dxe_channel_$corner.lib gives no ${kind}_clock_tree_path for core_clk"
    }
    dict set paths $kind $value
  }
  if {[dict get $paths min] <= 0.0} {
    set paths {min 0.0 max 0.0}
  }
  return $paths
}

# Before the tree, the partitions' clock pins get a latency of minus
# their maximum insertion delay, which is that of their registers (the
# minimum is that of their early SRAM clocks). The tree later drives
# the pins that much early, so ideal-clock timing already sees the
# partition flops in step with the top's.
proc model_partition_latency {} {
  set paths [partition_insertion slow]
  set latency [expr {-[dict get $paths max]}]
  set pins [get_pins -of_objects [get_cells u_ch*] -filter "lib_pin_name == core_clk"]
  if {[llength $pins] != 4} {
    error "expected four partition clock pins, found [llength $pins]"
  }
  if {$latency != 0.0} {
    set_clock_latency $latency $pins
  }
  puts [format "partition clock pins at %.3f ns before the tree" $latency]
}

# From the clock tree on, clock nets route on Metal4 and Metal5 and are
# estimated with Metal5's resistance and capacitance. With the
# platform's mean clock wire (2.5 ohm/um) and buffers every 150 um,
# the 4.9 mm trunk from the southwest corner put the top's flip-flops
# at 4.7 to 5.3 ns, over the 5.1 ns limit.
proc set_clock_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_wire_rc -clock -layer Metal5
}

# Global route adjustments, the same from placement to routing. The
# spine carries every wire between the partitions, the log macros and
# the ports along its length, on Metal3 and Metal5 alone where the
# macros stand. With the adjustments of a dense block (0.65, 0.5, 0.15
# and 0.15 on Metal2 to Metal5) its horizontal tracks overflowed by
# 8,487 on a free placement and by 28,122 on one with the merge held
# at the centre. With these the latter left 959 and the free one none.
proc set_route_adjustments {} {
  foreach {layer adjustment} {Metal2 0.3 Metal3 0.15 Metal4 0.0 Metal5 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Each check stops the stage with an error, so that make fails.

# Read the constraints and fail on any name that matches nothing.
proc read_top_sdc {} {
  global flow_sdc
  utl::teeStringBegin
  read_sdc $flow_sdc
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {not found|matches nothing|no objects} $text]
  if {$misses > 0} {
    error "$flow_sdc: $misses constraint names match nothing"
  }
}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  if {[regexp -line {unconstrained endpoint} $text]} {
    error "unconstrained endpoints found"
  }
}

# Macros lie inside the core, on the placement grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the site or manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on VDD or VSS, and each supply
# net passes the grid check once the grid exists.
proc check_supplies {{grid 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file [file join $::build reports grid_$net.rpt]
    }
  }
}

# ------------------------------------------------------------
# Repair in every mode
# ------------------------------------------------------------

# The route_global and eco stages put diodes on nets at the partition
# and macro pins, and Liberty's fanout limit of 8 counts them as loads;
# sign-off's fanout check leaves them aside. Buffered for that fanout,
# two such nets put their new buffers into u_log2's southeast corner,
# two of the four new cells there, where the route of the changed nets
# then stopped converging (88 violations; clean run of record 024, run
# 026). The eco and eco_final stages hold a net that is over the limit
# only by its diodes out of repair_design; its driver can still be
# resized for slew and capacitance. Held so, the route of the same eco database came to no
# violation in eight iterations (record 026).
proc diode_fanout_nets {limit} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr gates }
    }
    if {$loads > $limit && $gates <= $limit} { lappend nets [$net getName] }
  }
  return $nets
}

# The flow reads the func constraints, which hold scan_mode at 0, and
# the timer gives a constant net no slew or load to repair. Left so,
# scan_mode reached the log read clock gates' SCE at 7.5 ns in
# scan_shift and mbist (run 012). The hold is lifted for the repair.
#
# The margins repair slew above half the cells' limit and load above
# 80% of it. Without them, buf_1 repeaters placed early drove 146 and
# 320 fF at a slew of 0.9 and 2.0 ns (under the limit of 2.5) on a log
# write select path that then missed setup by 0.76 ns (run 012).
proc repair_design_all_modes {args} {
  set scan_mode [get_ports scan_mode]
  unset_case_analysis $scan_mode
  repair_design -slew_margin 50 -cap_margin 20 {*}$args
  set_case_analysis 0 $scan_mode
}

# Setup and hold repair as mbist times the design, after the func
# repair, in the same session: the log macros' port B clock muxes are
# held at 1 (port B on core_clk) and scan_en at 0, and the checks of
# B_MEN, B_REN and B_ADDR are disabled, since the macros take port B
# from their BIST pins in memory BIST and mbist's constraints cut those
# pins from the host_clk logic. Everything is set back afterwards, as
# no command removes an exception once read.
proc repair_in_mbist {args} {
  set selects {}
  foreach cell [get_cells -hierarchical *u_b_clk_mux?u_cell] {
    lappend selects [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == S"]
  }
  set macros [get_cells -hierarchical *u_log?.u_macro]
  if {[llength $selects] < 4 || [llength $macros] != 4} {
    error "mbist repair: found [llength $selects] clock mux selects and [llength $macros] log macros"
  }
  set ignored {B_MEN B_REN}
  for {set bit 0} {$bit < 9} {incr bit} { lappend ignored "B_ADDR\[$bit\]" }
  set_case_analysis 1 $selects
  set_case_analysis 0 [get_ports scan_en]
  foreach pin $ignored { set_disable_timing -from B_CLK -to $pin $macros }
  set status [catch {repair_timing {*}$args} message]
  foreach pin $ignored { unset_disable_timing -from B_CLK -to $pin $macros }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 $selects
  if {$status} { error "mbist repair: $message" }
}

# Setup repair as scan_shift times the design: scan_mode and scan_en at
# 1, and core_rst_n and host_rst_n held high, as the tester holds them
# through shift. Up to run 017 the resets drove their trees under the
# 8.5 ns bound here, which left each tree about 4.3 ns (run 014: 7.2 ns
# taken, run 017: recovery -0.648 ns); the shift constraints now hold
# them at 1 instead (doc/constraints_top.rst, section 4).
proc with_shift_resets {script} {
  set scan_mode [get_ports scan_mode]
  set scan_en   [get_ports scan_en]
  set resets    [get_ports {core_rst_n host_rst_n}]
  unset_case_analysis $scan_mode
  set_case_analysis 1 $scan_mode
  set_case_analysis 1 $scan_en
  set_case_analysis 1 $resets
  set status [catch {uplevel 1 $script} result]
  unset_case_analysis $resets
  unset_case_analysis $scan_en
  unset_case_analysis $scan_mode
  set_case_analysis 0 $scan_mode
  if {$status} { error "shift repair: $result" }
  return $result
}

proc repair_in_shift {args} {
  with_shift_resets [list repair_timing {*}$args]
}

proc shift_setup_slack {} {
  with_shift_resets {sta::time_sta_ui [sta::worst_slack_scene slow max]}
}

# The pattern and frame ports' nets on both sides of their port buffers
# (portbuf_N drives portnet_N), which the hold repair leaves alone.
proc edge_port_nets {} {
  set nets [get_nets {ch*_pat_* ch*_frm_*}]
  foreach net [get_nets -quiet portnet_*] {
    if {[regexp {^portnet_\d+$} [get_full_name $net]]} { lappend nets $net }
  }
  return $nets
}

# The hold of a pattern or frame input into a partition rests on its
# port buffer, since the one row beside the partition's outer edge has
# no room for hold buffers. Sign-off run 019 missed it by 0.002 ns at
# the fast corner on 3 such inputs (ch0_frm_dbi[18] into u_ch0). Where
# an input's hold at the fast corner is under the margin, its port
# buffer becomes sg13g2_dlygate4sd2_1 (3.84 against 1.92 um wide), which
# gave one input 0.09 ns more hold for 0.20 ns of setup (development run
# on the partition's clock-tree views), provided that the input's setup
# at the slow corner keeps 0.5 ns after the swap; otherwise the swap is
# undone. Returns the number of buffers swapped.
# Path objects are dropped before the netlist changes: one held across
# replace_cell crashed the next search.
proc edge_slack {pin delay scene} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
  set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e30}]
  unset paths
  return $slack
}

proc slow_edge_port_buffers {margin} {
  set block [ord::get_db_block]
  set delay_cell [get_lib_cells */sg13g2_dlygate4sd2_1]
  if {![llength $delay_cell]} { error "edge port buffers: no sg13g2_dlygate4sd2_1" }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^portbuf_\d+$} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    set pin [get_pins "[$inst getName]/X"]
    set before [edge_slack $pin min fast]
    if {$before >= $margin} continue
    replace_cell [get_cells [$inst getName]] [lindex $delay_cell 0]
    set setup_slack [edge_slack $pin max slow]
    set hold_slack  [edge_slack $pin min fast]
    if {$setup_slack < 0.5} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */sg13g2_buf_1] 0]
      incr kept
      puts [format "edge port buffer %s kept: hold %.3f ns, setup after a swap %.3f ns" [$inst getName] $before $setup_slack]
      continue
    }
    puts [format "edge port buffer %s to a delay cell: hold %.3f -> %.3f ns, setup %.3f ns" \
      [$inst getName] $before $hold_slack $setup_slack]
    incr swapped
  }
  puts "edge port buffers made delay cells: $swapped, kept for setup: $kept"
  return $swapped
}
