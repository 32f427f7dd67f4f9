# ============================================================
# stitch.tcl    Scan chains of the top, stitched by location
# ============================================================

# scan bits of the top's own chains, by clock
set scan_chains {
  core_clk {32 33 34 35 36 37}
  host_clk {38 39}
}

set block [ord::get_db_block]

# ------------------------------------------------------------
# Flops by clock and edge
# ------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}

# The clock comes from the pin's clocks under case analysis. all_registers
# ignores case analysis, so it serves only to tell the edge.
set falling_flops {}
foreach {clock bits} $scan_chains {
  foreach cell [all_registers -fall_clock $clock -cells] {
    dict set falling_flops [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set flop_clock {}
set flop_edge  {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $scan_flops $name]} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $scan_chains [lindex $clocks 0]]} {
    error "scan flop $name is clocked by '$clocks', not by one scan clock"
  }
  set clock [lindex $clocks 0]
  dict set flop_clock $name $clock
  dict set flop_edge  $name [expr {[dict exists $falling_flops $name] &&
    [dict get $falling_flops $name] eq $clock ? "fall" : "rise"}]
}
foreach name [dict keys $scan_flops] {
  if {![dict exists $flop_clock $name]} {
    error "scan flop $name is not a clocked register"
  }
}

# Flops behind a log macro's port B clock mux run on core_clk in memory
# BIST. A host chain that began there met the 8 ns host_clk budget of
# its scan input under the 8.5 ns crossing bound in mbist (-4.17 ns in
# run 014), so the host chains begin and end on flops that stay on
# host_clk in every mode.
set log_clock_select {}
foreach cell [get_cells -hierarchical *u_b_clk_mux?u_cell] {
  lappend log_clock_select [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == S"]
}
if {[llength $log_clock_select] < 4} {
  error "found [llength $log_clock_select] log clock mux selects, expected at least 4"
}
set_case_analysis 1 $log_clock_select
set mbist_core_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $flop_clock $name] || [dict get $flop_clock $name] ne "host_clk"} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {"core_clk" in $clocks} {
    dict set mbist_core_flops $name 1
  }
}
set_case_analysis 0 $log_clock_select
puts "host_clk scan flops on core_clk in mbist: [dict size $mbist_core_flops]"

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

# Flops are split into chains by x, and each chain runs through 50 um
# columns, down one column and up the next.
proc order_by_location {names} {
  global scan_flops
  set keyed {}
  foreach name $names {
    lassign [[dict get $scan_flops $name] getLocation] x y
    set column [expr {$x / 50000}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc sort_by_x {names} {
  global scan_flops
  set keyed {}
  foreach name $names {
    lassign [[dict get $scan_flops $name] getLocation] x y
    lappend keyed [list $x $y $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $item 2
  }]
}

set chains {}
foreach {clock bits} $scan_chains {
  set names {}
  dict for {name flop_clock_name} $flop_clock {
    if {$flop_clock_name eq $clock} { lappend names $name }
  }
  set names [sort_by_x $names]
  set count [llength $bits]
  set total [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set members [order_by_location [lrange $names $first $last]]
    # Falling-edge flops come first, so that each bit moves one place
    # per shift cycle.
    set falling {}
    set rising  {}
    foreach name $members {
      if {[dict get $flop_edge $name] eq "fall"} { lappend falling $name } else { lappend rising $name }
    }
    set members [concat $falling $rising]

    # A chain must not end on a synchronizer's first stage, nor begin or
    # end on a flop that mbist moves to core_clk, so such a flop trades
    # places with the nearest ordinary flop of its edge.
    set end [expr {[llength $members] - 1}]
    foreach {place step} [list 0 1 $end -1] {
      set flop [lindex $members $place]
      set misplaced [dict exists $mbist_core_flops $flop]
      if {$place == $end && [string match *sync_stage1* $flop]} { set misplaced 1 }
      if {!$misplaced} continue
      for {set other [expr {$place + $step}]} {$other >= 0 && $other <= $end} {incr other $step} {
        set name [lindex $members $other]
        if {![string match *sync_stage1* $name] && ![dict exists $mbist_core_flops $name] &&
            [dict get $flop_edge $name] eq [dict get $flop_edge $flop]} break
      }
      if {$other < 0 || $other > $end} {
        error "chain on scan bit [lindex $bits $index] has no ordinary flop to trade with $flop"
      }
      lset members $place [lindex $members $other]
      lset members $other $flop
    }
    dict set chains [lindex $bits $index] [list $clock $members]
  }
}

# ------------------------------------------------------------
# Connections
# ------------------------------------------------------------

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %-30s %s" chain clock flops first last]
dict for {bit chain} $chains {
  lassign $chain clock members
  set scan_in  [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $net
  }
  foreach name $members {
    set inst [dict get $scan_flops $name]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The RTL ties the top's own scan outputs low until they are stitched.
  set old_net [$scan_out getNet]
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "scan_out\[$bit\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  $scan_out disconnect
  odb::dbNet_destroy $old_net
  $scan_out connect $net

  puts $report [format "%-6s %-10s %6d  %-30s %s" $bit $clock [llength $members] \
    [lindex $members 0] [lindex $members end]]
}
close $report
