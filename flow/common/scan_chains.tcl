# ============================================================
# scan_chains.tcl    Scan chain stitching by placed location
# ============================================================

# Number of inverters between a clock pin and the clock port.
proc clock_inversions {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $inversions
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_*    { incr inversions; set input A }
      sg13g2_buf_*    { set input A }
      sg13g2_*lgcp_*  { set input CLK }
      default         { error "clock of [[$iterm getInst] getName] passes $master" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

# Serpentine order over horizontal bands, south to north
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted { lindex $entry 3 }]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitches every scan flip-flop into the given number of chains.
# Falling-edge flip-flops form chains of their own, so that no chain
# mixes clock edges, and a synchronizer's first stage is always
# followed by its second stage.
proc stitch_scan_chains {chains report} {
  set block [ord::get_db_block]
  set rising  {}
  set falling {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {[clock_inversions [$inst findITerm CLK]] % 2} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set sequence [concat [serpentine $falling $band] [serpentine $rising $band]]
  set falling_chains 0
  if {[llength $falling]} {
    set falling_chains [expr {max(1, min($chains - 1,
      round(double($chains) * [llength $falling] / [llength $sequence])))}]
  }

  # synchronizer pairs
  set second_stage [dict create]
  foreach inst $sequence {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match *sync_stage2* [[$load getInst] getName]]} {
        dict set second_stage [$inst getName] [$load getInst]
      }
    }
  }
  set paired {}
  foreach inst $sequence {
    if {[lsearch -exact [dict values $second_stage] $inst] >= 0} continue
    lappend paired $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend paired [dict get $second_stage [$inst getName]]
    }
  }
  set sequence $paired

  # split into chains of near-equal length, each of one clock edge
  set total [llength $sequence]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set file [open $report w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $falling_chains} {
      set end [expr {($chain + 1) * [llength $falling] / $falling_chains - 1}]
    } else {
      set others [expr {$chains - $falling_chains}]
      set end [expr {[llength $falling] + ($chain - $falling_chains + 1) * [llength $rising] / $others - 1}]
    }
    while {[dict exists $second_stage [[lindex $sequence $end] getName]]} {
      incr end
    }
    set members [lrange $sequence $start $end]
    set start [expr {$end + 1}]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    # The scan output gets a net and a buffer of its own. Its former
    # net keeps any other loads, and with none it goes with its tie
    # cell.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set former [$port getNet]
    $port disconnect
    set port_net [$block findNet "scan_out\[$chain\]"]
    if {$port_net ne "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    } else {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    }
    $port connect $port_net
    if {$former ne "NULL" && ![llength [$former getBTerms]]} {
      set loads [lsearch -all -inline -not [lmap it [$former getITerms] { $it isInputSignal }] 0]
      if {![llength $loads]} {
        foreach iterm [$former getITerms] {
          set inst [$iterm getInst]
          if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        if {![llength [$former getITerms]]} {
          odb::dbNet_destroy $former
        }
      }
    }
    set last [lindex $members end]
    set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    lassign [$last getLocation] x y
    $drive setLocation $x $y
    $drive setPlacementStatus PLACED
    [$drive findITerm A] connect $previous
    [$drive findITerm X] connect $port_net

    set edges [lmap inst $members { expr {[clock_inversions [$inst findITerm CLK]] % 2 ? "fall" : "rise"} }]
    puts $file [format "chain %d  length %5d  rising %5d  falling %5d  first %s  last %s" \
      $chain [llength $members] [llength [lsearch -all $edges rise]] \
      [llength [lsearch -all $edges fall]] [[lindex $members 0] getName] [$last getName]]
  }
  close $file
  if {$start != $total} {
    error "scan stitching left [expr {$total - $start}] flip-flops out"
  }
}
