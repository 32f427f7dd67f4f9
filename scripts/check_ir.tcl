# ============================================================
# check_ir.tcl    Static IR drop at 1.25 times workload power
# ============================================================

set level    $::env(LEVEL)
set database $::env(ODB)
set report   $::env(REPORT)
set output   [file rootname $report]

set power_scale 1.25
set drop_limit  2.0
set supply      1.20
set rails       {VDD VSS}

set results {}

proc judge {item passed value target} {
  lappend ::results [format "%-4s %-22s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $value $target]
}

proc figure {item value} {
  lappend ::results [format "%-4s %-22s %s" "" $item $value]
}

proc finish {verdict {message ""}} {
  global report results level
  set title "check_ir $level"
  set lines [concat [list $title] $results \
    [list "$title: $verdict[expr {$message eq "" ? "" : " ($message)"}]"]]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [dict get {PASS 0 FAIL 1 ERROR 2} $verdict]
}

# A figure from an earlier report of this check
proc reported {file item} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\S*\\s+$item\\s+(\\S+)" $text -> value]} {
    finish ERROR "$item not found in $file"
  }
  return $value
}

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set inputs [concat [list $database $::env(SDC) $tech_lef] $::env(LIBS)]
foreach name {SPEF ACTIVITY VSRC CHANNEL_REPORT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    finish ERROR "missing input $file"
  }
}
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
if {$::env(ACTIVITY) eq "" && !$estimate} {
  finish ERROR "no workload activity given"
}

# ------------------------------------------------------------
# Design, parasitics and activity
# ------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(SDC)
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
  source $::env(CHECK_OVERRIDE)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Without a workload record the pattern and frame inputs toggle at
# random, one transition in two cycles, which is what back-to-back
# random reads and writes put on them. Every other input is held.
if {$::env(ACTIVITY) ne ""} {
  set scope $::env(ACTIVITY_SCOPE)
  utl::redirectStringBegin
  set failed [catch {
    if {[string match *.saif $::env(ACTIVITY)]} {
      read_saif -scope $scope $::env(ACTIVITY)
    } else {
      read_vcd -scope $scope $::env(ACTIVITY)
    }
  } message]
  set text [utl::redirectStringEnd]
  if {$failed || ![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    finish ERROR "reading $::env(ACTIVITY) under $scope: [expr {$failed ? $message : [string trim $text]}]"
  }

  # A record of another netlist annotates few nets.
  set nets [llength [get_nets *]]
  set coverage [expr {double($annotated) / $nets}]
  if {$coverage < 0.9} {
    finish ERROR [format "the record annotates %d pins for %d nets" $annotated $nets]
  }
  set activity [format "workload record %s, %d pins for %d nets" [file tail $::env(ACTIVITY)] $annotated $nets]
} else {
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports -quiet {*pat_* *frm_*}] -activity 0.5 -duty 0.5
  set activity "vectorless estimate, data inputs 0.5 per cycle"
}
figure wires    $wires
figure activity $activity

# ------------------------------------------------------------
# Instance power
# ------------------------------------------------------------

# Each instance draws power_scale times its own workload power. The
# partitions at the top have no power in their timing view, so each
# is given the total of the partition's own analysis.
set scene [sta::cmd_scene]
set total 0.0
set partition_power 0.0
if {$level eq "dxe_top"} {
  set partition_power [reported $::env(CHANNEL_REPORT) power_workload_mw]
}
set partitions 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dxe_channel"} {
    set power [expr {$partition_power / 1000.0}]
    incr partitions
  } else {
    set power [lindex [sta::instance_power $cell $scene] 3]
  }
  set total [expr {$total + $power}]

  # set_pdnsim_inst_power looks names up unescaped, so the instance is
  # handed over directly.
  psm::set_inst_power [sta::sta_to_db_inst $cell] $scene [expr {$power_scale * $power}]
}
if {$level eq "dxe_top" && $partitions != 4} {
  finish ERROR "$partitions dxe_channel instances, expected 4"
}
if {$total <= 0.0} {
  finish ERROR "no instance draws power"
}
figure power_workload_mw [format "%.2f" [expr {1000.0 * $total}]]
figure power_analysed_mw [format "%.2f (%.2f times)" [expr {1000.0 * $power_scale * $total}] $power_scale]

# ------------------------------------------------------------
# Voltage sources
# ------------------------------------------------------------

# PSM takes one line per source: x and y in microns, the side of the
# square around it, and the voltage.
proc pin_boxes {net_name} {
  set boxes {}
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# The top feeds the partition through its TopMetal2 straps, which
# cross every TopMetal1 supply pin once each 32 um (their pitch).
set strap_pitch 32.0
foreach rail $rails {
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set sources {}
  if {$level eq "dxe_top"} {
    set handle [open $::env(VSRC)]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} continue
      if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        finish ERROR "unread line in $::env(VSRC): $line"
      }
      lassign $line net layer x y
      if {$net ne $rail} continue
      set side ""
      foreach box [pin_boxes $rail] {
        if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
          set side [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        }
      }
      if {$side eq ""} {
        finish ERROR "the $rail tap at ($x, $y) is not on a $rail pin of the database"
      }
      lappend sources [list $x $y $side]
    }
  } else {
    foreach box [pin_boxes $rail] {
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + $strap_pitch / 2}]} {$y < [$box yMax] / double($dbu)} \
          {set y [expr {$y + $strap_pitch}]} {
        lappend sources [list $x $y $width]
      }
    }
  }
  if {![llength $sources]} {
    finish ERROR "no $rail source found"
  }
  set file [open ${output}_$rail.vsrc w]
  foreach source $sources {
    puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$source $voltage]
  }
  close $file
  figure ${rail}_sources [llength $sources]
}

# ------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------

# setRC.tcl fits the layer values to signal wires for timing, with
# Metal1 at ten times its sheet resistance and the vias at a tenth of
# theirs. The flow's databases keep them and PSM reads them, so the
# grid is given the tech LEF's sheet and cut resistances again.
set handle [open $tech_lef]
set lef_ohms {}
set lef_layer ""
foreach line [split [read $handle] \n] {
  set line [regsub {#.*} $line ""]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set lef_layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
    set lef_layer ""
  } elseif {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> ohms]} {
    dict set lef_ohms $lef_layer $ohms
  }
}
close $handle

# set_layer_rc takes kilohms per micron of the layer's default width.
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type ne "ROUTING" && $type ne "CUT"} continue
  set name [$layer getName]
  if {![dict exists $lef_ohms $name]} {
    finish ERROR "no resistance for $name in $tech_lef"
  }
  set ohms [dict get $lef_ohms $name]
  if {$type eq "CUT"} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
  } else {
    set_layer_rc -layer $name -resistance [expr {$ohms / ([$layer getWidth] / double($dbu)) / 1000.0}]
  }
  if {abs([$layer getResistance] - $ohms) > 0.001 * $ohms} {
    finish ERROR [format "$name keeps %.4g ohms, not the tech LEF's %s" [$layer getResistance] $ohms]
  }
}
figure grid_ohms [format "tech LEF, Metal1 %s per square, Via1 %s" [dict get $lef_ohms Metal1] [dict get $lef_ohms Via1]]

# ------------------------------------------------------------
# Analysis
# ------------------------------------------------------------

foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}
foreach rail $rails {
  utl::redirectStringBegin
  set failed [catch {
    analyze_power_grid -net $rail -vsrc ${output}_$rail.vsrc -voltage_file ${output}_$rail.voltage.csv
  } message]
  set text [utl::redirectStringEnd]
  set file [open ${output}_$rail.log w]
  puts $file $text
  close $file
  if {$failed} {
    finish ERROR "analyze_power_grid -net $rail: $message"
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $text -> worst]} {
    finish ERROR "no worst-case drop in the $rail analysis"
  }
  set drop($rail) [expr {1000.0 * $worst}]
  figure ${rail}_drop_mv [format "%.2f" $drop($rail)]
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

# The partition is judged with the top, since the drops add. Its own
# share is given against the 0.75% that it is budgeted at this power.
set limit_mv [expr {$drop_limit / 100.0 * $supply * 1000.0}]
if {$level eq "dxe_channel"} {
  foreach rail $rails {
    figure ${rail}_share [format "%.3f%% of %.2f V, budget 0.75%%" [expr {$drop($rail) / 10.0 / $supply}] $supply]
  }
} else {
  foreach rail $rails {
    set inside [reported $::env(CHANNEL_REPORT) ${rail}_drop_mv]
    set sum [expr {$drop($rail) + $inside}]
    judge ${rail}_drop [expr {$sum <= $limit_mv}] \
      [format "%.2f mV (top %.2f, partition %.2f), %.3f%%" $sum $drop($rail) $inside [expr {$sum / 10.0 / $supply}]] \
      [format "<= %.2f%% (%.1f mV)" $drop_limit $limit_mv]
  }
}

set failed [llength [lsearch -all $results FAIL*]]
if {$failed} {
  finish FAIL "$failed items"
}
finish PASS [expr {$estimate ? "estimate" : ""}]
