# ============================================================
# check_flat_timing.tcl    Setup and hold across both levels
# ============================================================

set check_name check_flat_timing
set results {}

proc judge {item passed value target} {
  lappend ::results [format "%-4s %-24s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $value $target]
}

proc figure {item value} {
  lappend ::results [format "%-4s %-24s %s" "" $item $value]
}

proc finish {verdict {message ""}} {
  global report results check_name
  set title "$check_name $::env(MODE) $::env(CORNER)"
  set lines [concat [list $title] $results \
    [list "$title: $verdict[expr {$message eq "" ? "" : " ($message)"}]"]]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [dict get {PASS 0 FAIL 1 ERROR 2} $verdict]
}

source scripts/flat_session.tcl
figure parasitics "$parasitics, $clocks clocks"

# ------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------

# A register input or an output that no clocked path reaches. Clock
# pins, pins in the clock network and SRAM pins that their Liberty
# does not check have no check to make, and are left out.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set unchecked [captured "unconstrained endpoints" {
  report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000
}]
set loose {}
foreach line [split $unchecked \n] {
  if {![regexp {^(\S+) \((\S+)\)\s+INF} $line -> name cell]} continue
  if {$cell ne "output"} {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    if {[string match RM_IHPSG13_* $cell]} continue
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
  }
  lappend loose $name
}
set setup_check [captured check_setup {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -loops -generated_clocks
}]
set setup_lines [regexp -all -inline -line {^\S.*$} $setup_check]
judge constraints [expr {![llength $loose] && ![llength $setup_lines]}] \
  [expr {[llength $loose] ? "[llength $loose] unconstrained, [lindex $loose 0]" :
         ([llength $setup_lines] ? [lindex $setup_lines 0] : "clean")}] \
  "every endpoint constrained"

# This count includes the registers behind the fail log's clock
# multiplexers, whose select is held in every mode and whose paths are
# timed on one clock. It is given, not judged.
set multiple [captured "multiple clocks" { check_setup -multiple_clock }]
figure multiple_clocks [expr {[regexp {There are (\d+) register} $multiple -> count] ? "$count register clock pins" : "none"}]

# ------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------

# A port's input delay counts from its reference register's clock pin,
# and OpenSTA removes no reconvergence pessimism between that pin and the
# capturing register: the clock path the two share is taken late at one
# and early at the other. A hold path from an input port gets back the
# late less the early arrival at the last pin of the shared path, as a
# path between two registers does.
# the pins of the late clock path from the clock's source to a pin (the
# path lists them from the pin back)
proc clock_path {pin clock} {
  set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
  set pins {}
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set pins [lreverse [lmap step [$path pins] {get_full_name $step}]]
    break
  }
  $iterator finish
  return $pins
}

proc reconvergence_credit {reference capture clock} {
  set reference_path [clock_path $reference $clock]
  set capture_path   [clock_path $capture $clock]
  if {![llength $reference_path] || ![llength $capture_path]} {
    finish ERROR "no $clock path to [get_full_name $reference] or [get_full_name $capture]"
  }
  set shared ""
  foreach one $reference_path other $capture_path {
    if {$one ne $other} break
    set shared $one
  }
  if {$shared eq "" || [string first / $shared] < 0} { return [list 0.0 none] }
  set vertex [lindex [[get_pins $shared] vertices] 0]
  set late  [dict values [dict filter [::clock_arrival::edges $vertex rise max] key "$clock *"]]
  set early [dict values [dict filter [::clock_arrival::edges $vertex rise min] key "$clock *"]]
  if {![llength $late] || ![llength $early]} {
    finish ERROR "no $clock arrival at $shared"
  }
  return [list [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]] $shared]
}

set reference_pin [dict create]
foreach {clock pin mean} $references {
  dict set reference_pin $clock [get_pins $pin]
}

set paths [file rootname $report]_paths.rpt
set file [open $paths w]
close $file
foreach {side label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {$worst eq "INF" || $worst > 1e20} {
    judge ${label}_slack 0 "no $label check" ">= 0"
    continue
  }
  if {$label eq "hold" && $worst < 0.0} {
    figure "hold before credit" [format "%.3f ns, TNS %.3f ns" $worst $total]
    set endpoint_slack [dict create]
    set credited 0
    set largest 0.0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 \
                        -endpoint_path_count 5 -sort_by_slack] {
      set slack [get_property $path_end slack]
      set start [get_property $path_end startpoint]
      if {[llength [get_ports -quiet [get_full_name $start]]]} {
        set clock [get_full_name [get_property $path_end startpoint_clock]]
        if {![dict exists $reference_pin $clock]} {
          finish ERROR "no reference pin for $clock at [get_full_name $start]"
        }
        set endpoint [get_property $path_end endpoint]
        set capture [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"]
        if {[llength $capture] != 1} {
          finish ERROR "no single clock pin at [get_full_name $endpoint]"
        }
        lassign [reconvergence_credit [dict get $reference_pin $clock] $capture $clock] credit shared
        set slack [expr {$slack + $credit}]
        set largest [expr {max($largest, $credit)}]
        incr credited
      }
      set name [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $endpoint_slack $name] || $slack < [dict get $endpoint_slack $name]} {
        dict set endpoint_slack $name $slack
      }
    }
    set slacks [dict values $endpoint_slack]
    set worst [tcl::mathfunc::min {*}$slacks]
    dict for {name slack} $endpoint_slack {
      if {$slack == $worst} { figure "hold worst, credited" [format "%7.3f %s" $slack $name]; break }
    }
    set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min(0.0, $slack)}}]]
    figure "hold credit" [format "%d port paths, up to %.3f ns" $credited $largest]
  }
  judge ${label}_slack [expr {$worst >= 0.0}] \
    [format "%.3f ns, TNS %.3f ns" $worst $total] ">= 0"

  # worst endpoint of each path group
  set groups [captured "worst $label paths" {
    report_checks -path_delay $side -group_path_count 1 -format end
  }]
  foreach {- group endpoint slack} [regexp -all -inline -line \
      {group ([^\n]+)\n(?:.*\n){4}(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+)} $groups] {
    figure "$label $group" [format "%7.3f %s" $slack $endpoint]
  }
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end >> $paths
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $paths
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

set failed [llength [lsearch -all $results FAIL*]]
if {$failed} {
  finish FAIL "$failed items"
}
finish PASS
