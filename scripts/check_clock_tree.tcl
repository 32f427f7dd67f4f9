# ============================================================
# check_clock_tree.tcl    core_clk insertion and skew at every flop
# ============================================================

set check_name check_clock_tree
set results {}

set insertion_max 5.1
set spread_max    0.8
set clock_name    core_clk

proc judge {item passed value target} {
  lappend ::results [format "%-4s %-22s %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $value $target]
}

proc figure {item value} {
  lappend ::results [format "%-4s %-22s %s" "" $item $value]
}

proc finish {verdict {message ""}} {
  global report results check_name
  set title "$check_name $::env(CORNER)"
  set lines [concat [list $title] $results \
    [list "$title: $verdict[expr {$message eq "" ? "" : " ($message)"}]"]]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [dict get {PASS 0 FAIL 1 ERROR 2} $verdict]
}

set ::env(MODE) func
source scripts/flat_session.tcl

# The tree is timed as built, also where the flow's constraints still
# call the clocks ideal.
set_propagated_clock [all_clocks]
figure parasitics "$parasitics[expr {$::clock_tree_built ? "" : ", clock tree not built"}]"

# ------------------------------------------------------------
# Arrival at every flip-flop
# ------------------------------------------------------------

# The edge that clocks a flip-flop, from its clock-to-output arc
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Late arrival of the clock's own edge at the pin, less the time of
# the source edge that launches it, so that an inverted branch counts
# from the falling edge at the port. The names of other clocks that
# arrive go to others.
proc late_latency {vertex edge} {
  global clock_name others
  set clock  [sta::find_clock $clock_name]
  set latest ""
  set others {}
  set paths  [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
    if {$name ne $clock_name} {
      lappend others $name
      continue
    }
    set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# all_registers also gives the flip-flops behind the fail log's clock
# multiplexers, which only host_clk reaches in func. They are counted
# apart.
sta::worst_slack_cmd max
set arrivals {}
set skipped 0
set elsewhere 0
foreach pin [all_registers -edge_triggered -clock $clock_name -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set vertex [lindex [$pin vertices] 0]
  set edge   [active_edge $vertex]
  set others {}
  set time   [expr {$edge eq "" ? "" : [late_latency $vertex $edge]}]
  if {$time eq "" && [llength $others]} {
    incr elsewhere
    continue
  }
  if {$time eq ""} {
    incr skipped
    continue
  }
  lappend arrivals [list [sta::time_sta_ui $time] [get_full_name $pin]]
}
if {![llength $arrivals]} {
  finish ERROR "no $clock_name flip-flop has a clock arrival"
}
if {$skipped} {
  finish ERROR "$skipped $clock_name flip-flops have no clock arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
figure other_clocks "$elsewhere flip-flops on another clock in func"

# ------------------------------------------------------------
# Figures by level
# ------------------------------------------------------------

proc summary {list} {
  set times [lmap item $list { lindex $item 0 }]
  format "%6d  %8.3f  %8.3f  %8.3f  %8.3f" [llength $times] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]
}

lappend results [format "%-4s %-22s %6s  %8s  %8s  %8s  %8s" "" "flip-flops, ns" count min mean max spread]
foreach level {u_ch0 u_ch1 u_ch2 u_ch3} {
  set members [lsearch -all -inline -glob -index 1 $arrivals $level/*]
  if {![llength $members]} {
    finish ERROR "no $clock_name flip-flop found in $level"
  }
  figure $level [summary $members]
}
set own [lsearch -all -inline -not -regexp -index 1 $arrivals {^u_ch[0-3]/}]
figure dxe_top [summary $own]
figure all [summary $arrivals]

set earliest [lindex $arrivals 0 0]
set latest   [lindex $arrivals end 0]
judge insertion [expr {$latest <= $insertion_max}] [format "%.3f ns" $latest] "<= $insertion_max ns"
judge skew [expr {$latest - $earliest <= $spread_max}] [format "%.3f ns" [expr {$latest - $earliest}]] \
  "<= $spread_max ns"
foreach item [lrange $arrivals end-2 end] {
  figure latest [format "%.3f %s" {*}$item]
}
foreach item [lrange $arrivals 0 2] {
  figure earliest [format "%.3f %s" {*}$item]
}

set file [open [file rootname $report]_pins.txt w]
foreach item $arrivals {
  puts $file [format "%.4f %s" {*}$item]
}
close $file

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

set failed [llength [lsearch -all $results FAIL*]]
if {$failed} {
  finish FAIL "$failed items"
}
finish PASS
