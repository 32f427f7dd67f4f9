# ============================================================
# clock_report.tcl    core_clk insertion and skew, partitions included
# ============================================================

# Partition registers are taken at the clock pin's arrival plus the
# maximum clock tree path of the partition's view. Its minimum path is
# that of the partition's SRAMs, which are clocked early, so the
# partition's own register spread (run 005) comes on top of the spread
# given here. Top flops come from the register latencies that the
# SDC's budgets use.

proc pin_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock key_corner edge
    if {$clock eq "core_clk" && $key_corner eq $corner && $edge eq "rise"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no core_clk arrival at [get_full_name $pin] in corner $corner"
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc write_clock_report {report} {
  lassign [::clock_arrival::measure core_clk] name register_pins means
  set partition_pins [get_pins -of_objects [get_cells u_ch*] -filter "lib_pin_name == core_clk"]
  set log_pins [get_pins -hierarchical *u_macro/A_CLK]

  set file [open $report w]
  puts $file [format "%-6s %-28s %8s %8s %8s %6s" corner group min_ns mean_ns max_ns sinks]
  foreach corner {slow fast} {
    set top {}
    dict for {pin corners} $register_pins {
      if {[dict exists $corners $corner]} { lappend top [sta::time_sta_ui [dict get $corners $corner]] }
    }
    set top_low  [tcl::mathfunc::min {*}$top]
    set top_high [tcl::mathfunc::max {*}$top]
    puts $file [format "%-6s %-28s %8.3f %8.3f %8.3f %6d" $corner "top flops" $top_low \
      [sta::time_sta_ui [dict get $means $corner]] $top_high [llength $top]]

    set paths [partition_insertion $corner]
    set low  $top_low
    set high $top_high
    foreach pin $partition_pins {
      set early [sta::time_sta_ui [pin_arrival $pin $corner min]]
      set late  [sta::time_sta_ui [pin_arrival $pin $corner max]]
      set partition [get_property [get_cells -of_objects $pin] full_name]
      puts $file [format "%-6s %-28s %8.3f %8s %8.3f %6s" $corner "$partition clock pin" \
        $early "" $late ""]
      puts $file [format "%-6s %-28s %8.3f %8s %8.3f %6s" $corner "$partition registers" \
        [expr {$early + [dict get $paths max]}] "" [expr {$late + [dict get $paths max]}] ""]
      set low  [expr {min($low, $early + [dict get $paths max])}]
      set high [expr {max($high, $late + [dict get $paths max])}]
    }
    foreach pin $log_pins {
      set late [sta::time_sta_ui [pin_arrival $pin $corner max]]
      puts $file [format "%-6s %-28s %8s %8s %8.3f %6s" $corner [get_full_name $pin] "" "" $late ""]
    }
    puts $file [format "%-6s %-28s %8.3f" $corner "insertion, every flop" $high]
    puts $file [format "%-6s %-28s %8.3f" $corner "spread, top flops" [expr {$top_high - $top_low}]]
    puts $file [format "%-6s %-28s %8.3f" $corner "spread, with partitions" [expr {$high - $low}]]
  }
  close $file
  puts [read [open $report]]
}
