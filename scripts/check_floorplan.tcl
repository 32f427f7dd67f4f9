# ============================================================
# check_floorplan.tcl    Placed partition against floorplan targets
# ============================================================

source flow/common/scan_chains.tcl
source $::env(SETTINGS)
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
  source $::env(SETTINGS_OVERRIDE)
}
set build  $::env(BUILD)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/check_floorplan.txt"}]

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_db $build/3_place.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set results {}

proc judge {item passed value target} {
  lappend ::results [format "%-4s %-22s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $value $target]
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------

# The target holds for the routed partition. The placed cell area is
# scaled by the growth that the tree and the repairs brought in run 006.
set utilization_growth 1.13
set macros 0.0
set cells  0.0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_area   [expr {[$core dx] * double([$core dy])}]
set placed      [expr {100.0 * ($macros + $cells) / $core_area}]
set utilization [expr {100.0 * ($macros + $utilization_growth * $cells) / $core_area}]
judge utilization \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% (placed %.1f%%)" $utilization $placed] "$utilization_target +- $utilization_tolerance%"

# ------------------------------------------------------------
# SRAMs: count, orientation, column and keep-outs
# ------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
judge sram_count [expr {[llength $srams] == $sram_count}] [llength $srams] $sram_count

set turned [lmap inst $srams { expr {[$inst getOrient] eq $sram_orientation ? [continue] : [$inst getName]} }]
judge sram_orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? "[llength $turned] turned" : $sram_orientation}] $sram_orientation

set astray [lmap inst $srams { expr {[[$inst getBBox] xMin] == [$core xMin] ? [continue] : [$inst getName]} }]
judge sram_column [expr {![llength $astray]}] \
  [expr {[llength $astray] ? "[llength $astray] off the west edge" : "west edge"}] "west edge"

# No cell within the halo of an SRAM, nor in its channel, but the pin
# buffers and spare groups of the channel, and blockages over both
set halo [ord::microns_to_dbu $sram_halo]
set channel [expr {$sram_channel_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set left   [expr {max([$box xMin] - $halo, [$core xMin])}]
  set bottom [expr {max([$box yMin] - $channel, [$core yMin])}]
  set right  [expr {[$box xMax] + $halo}]
  set top    [expr {min([$box yMax] + $halo, [$core yMax])}]
  # Hard blockages and the FIRM cells between them must cover the area.
  # The blockages leave out only the footprints of the channel's pin
  # buffers and spare groups, which the legalizer would count as out
  # of their rows under a blockage.
  set covered 0.0
  set shapes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend shapes [$blockage getBBox]
    }
  }
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "FIRM" && ![[$other getMaster] isBlock]} {
      lappend shapes [$other getBBox]
    }
  }
  foreach area $shapes {
    set width  [expr {min([$area xMax], $right) - max([$area xMin], $left)}]
    set height [expr {min([$area yMax], $top) - max([$area yMin], $bottom)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + double($width) * $height}]
    }
  }
  if {$covered < 0.999 * double($right - $left) * ($top - $bottom)} {
    incr intruders
  }
  # The only cells allowed inside are the FIRM SRAM pin buffers and
  # spare groups that the flow puts there.
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set area [$other getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      if {[$other getPlacementStatus] eq "FIRM" &&
          ([string match sram_pin_* [$other getName]] || [string match spare_* [$other getName]])} continue
      incr intruders
    }
  }
}
judge sram_keepout [expr {$intruders == 0}] "$intruders cells or gaps" "halo and channel blocked"

# ------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------

proc outer_port {name} {
  foreach pattern $::outer_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set misplaced {}
set high_pins {}
set supply_pins {}
set top_signal [$tech findLayer [lindex $signal_layers 1]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$layer getName]
        continue
      }
      if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high_pins $name
      }
      set side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "other")}]
      set wanted [expr {[outer_port $name] ? "north" : "south"}]
      if {$side ne $wanted} {
        lappend misplaced "$name $side"
      }
    }
  }
}
judge pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] astray, [lindex $misplaced 0]" : "as planned"}] \
  "[join $outer_pins { }] north"
judge signal_layers [expr {[lindex $signal_layers 1] eq "Metal5" && ![llength $high_pins] &&
                          [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] >= 1}] \
  "[join $signal_layers -], [llength $high_pins] pins above" "Metal1-Metal5"
set supply_layers [lsort -unique $supply_pins]
judge supply_pins [expr {$supply_layers eq $supply_pin_layer}] \
  [expr {[llength $supply_layers] ? [join $supply_layers { }] : "none"}] $supply_pin_layer

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

# Nets along a chain may pass repair and port buffers.
proc through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

set stitched [dict create]
set chains 0
set faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set edges {}
  while {$net ne "NULL"} {
    set next ""
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} break
    if {[dict exists $stitched [$next getName]]} {
      lappend faults "chain $chain loops at [$next getName]"
      break
    }
    dict set stitched [$next getName] $chain
    lappend edges [expr {[clock_inversions [$next findITerm CLK]] % 2}]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr chains
  if {[llength [lsort -unique $edges]] > 1} {
    lappend faults "chain $chain mixes clock edges"
  }
  if {[string match *sync_stage1* [$last getName]]} {
    lappend faults "chain $chain ends on a synchronizer's first stage"
  }
  set reaches 0
  foreach reached [through_buffers $net] {
    if {[lsearch -exact [lmap bterm [$reached getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} {
      set reaches 1
    }
  }
  if {!$reaches} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
    incr loose
  }
}
judge scan_chains [expr {$chains == $scan_chains}] $chains $scan_chains
judge scan_coverage [expr {$loose == 0}] "[dict size $stitched] stitched, $loose loose" "every scan flip-flop"
judge scan_order [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "clean"}] "one edge, no synchronizer tail"

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

set file [open $report w]
puts $file [join $results \n]
close $file
puts [join $results \n]
set failed [llength [lsearch -all $results FAIL*]]
if {$failed} {
  error "$failed floorplan targets missed, see $report"
}
