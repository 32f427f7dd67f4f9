# ============================================================
# eco_final.tcl    Last repair round on the routed dxe_top
# ============================================================

# The eco stage repairs on the route stage's extraction and estimates
# the nets that it changes from placement. In run 020 it met func setup
# at +0.058 ns on that estimate, and its own extraction then read
# -0.328 ns on 5 endpoints (u_merge.last_grant[0] into
# u_log_write.log_data[57], through sg13g2_buf_1 stages at 187 and 207
# fF). This stage repairs once more on the eco stage's extraction and
# routes only the nets that the repair changes.

source flow/dxe_top/setup.tcl
source flow/dxe_top/placement_session.tcl

read_backend_stage eco
set ::clock_tree_built 1
read_top_sdc

set block [ord::get_db_block]

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_route_adjustments

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# The eco stage wrote its SPEF after renaming each net named like an
# instance, so the same names are taken here first.
proc rename_instance_nets {} {
  global block
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
  }
}
rename_instance_nets

# extraction scaled as sign-off scales it, placement estimate for the
# nets that the repair changes
proc read_scaled_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set input  [open $spef r]
    set output [open $scaled w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $scaled
  }
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
}
estimate_parasitics -placement
read_scaled_spef $build/eco.spef

proc slack_summary {label} {
  set_case_analysis 0 [get_ports scan_en]
  set func [sta::time_sta_ui [sta::worst_slack_scene slow max]]
  unset_case_analysis [get_ports scan_en]
  format "%-8s setup slow %7.3f with scan_en 0, %7.3f with scan_mode 1; hold slow %7.3f, fast %7.3f" $label \
    $func [shift_setup_slack] \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]
}
set before [slack_summary before]
puts $before

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# A wider setup margin than the eco stage's 0.05 ns, since its estimate
# of the changed nets came out 0.39 ns short.
set setup_margin 0.15
set hold_margin  0.06

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The nets over the fanout limit only by their antenna diodes are held
# out of repair_design (setup.tcl, diode_fanout_nets).
global_route -start_incremental
unset_dont_touch [get_cells spare_*]
set diode_nets [diode_fanout_nets 8]
puts "nets over the fanout limit only by antenna diodes, held from repair_design: [llength $diode_nets]"
if {[llength $diode_nets]} {
  set diode_nets [get_nets $diode_nets]
  set_dont_touch $diode_nets
}
repair_design_all_modes
if {[llength $diode_nets]} { unset_dont_touch $diode_nets }
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_in_mbist -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
repair_in_shift -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100
set edge_nets [edge_port_nets]
set_dont_touch $edge_nets
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
repair_in_mbist -hold -hold_margin $hold_margin -skip_buffer_removal
unset_dont_touch $edge_nets
slow_edge_port_buffers $hold_margin

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# As in the eco stage: where a new or resized cell finds no gap among
# the locked cells (portbuf_119012359, DPL-0036, run 024), the locked
# cells within 20 um and three rows of each named cell are freed and the
# placement runs again, up to four times, the reach doubled each time,
# each in a session of its own (placement_session.tcl).
set dbu   [$block getDbUnitsPerMicron]
set rows  [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set reach [expr {round(20.0 * $dbu)}]
for {set attempt 1} {1} {incr attempt} {
  lassign [detailed_placement_session] failed output
  puts $output
  set message "DPL-0036"
  if {!$failed} break
  if {$attempt > 4} { error "detailed placement after repair, attempt $attempt: $message" }
  set freed 0
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $output] {
    set stuck [$block findInst $name]
    if {$stuck eq "NULL"} { error "detailed placement after repair: $message" }
    lassign [$stuck getLocation] x y
    foreach inst $locked {
      if {[$inst getPlacementStatus] ne "LOCKED"} continue
      lassign [$inst getLocation] ix iy
      if {abs($ix - $x) <= $reach && abs($iy - $y) <= $rows} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
  }
  if {!$freed} { error "detailed placement after repair: $message" }
  puts "detailed placement attempt $attempt: cells freed beside cells without a place: $freed\
    (within [expr {$reach / $dbu}] um)"
  set reach [expr {2 * $reach}]
}
foreach inst $locked { $inst setPlacementStatus PLACED }
set_dont_touch [get_cells spare_*]

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "cells locked through the detailed placement: [llength $locked]"
puts "nets at changed cells: [dict size $touched]"
global_route -end_incremental
global_connect

# ------------------------------------------------------------
# ECO route
# ------------------------------------------------------------

# The spare groups' tie nets are routed again too: in the first pass of
# this stage the extraction left spare_46_low and spare_175_low in two
# pieces each (sign-off: parasitics partial on both, LVS clean). Routed
# again, four tie nets came out so in run 020; the cause is open.
set tie_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_tie$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    incr tie_nets
  }
}
puts "spare tie nets routed again: $tie_nets"

set drc_report $build/reports/eco_final_drc.rpt
set freed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr freed
  }
}
puts "wires removed on changed nets (the rest went with the incremental global route): $freed"

# A detailed route that runs longer than route_limit seconds stops the
# stage: a watchdog beside it ends the process. On one eco database the
# route came to 88 violations, all at u_log2's southeast corner, and
# then ran a guides-tiles iteration on one thread without an end; routing
# again after a bounded route raised the violations in every way tried
# (record 025). Run 024's whole stage took 38 minutes.
set route_limit 2700

proc eco_route {} {
  global block drc_report route_limit
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    set watchdog [exec sh -c "sleep $route_limit; echo 'eco route: over $route_limit s, stopped' >&2; kill -TERM [pid]" &]
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
    exec kill $watchdog
    if {!$failed} break
    if {$attempt >= 3 || ![string match *1231* $message]} { error "eco route: $message" }
    set freed 0
    foreach token [regexp -all -inline {[^\s(),]+/[^\s(),.]+} $message] {
      set slash [string last / $token]
      set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr freed }
    }
    if {!$freed} { error "eco route: no net found in: $message" }
    puts "eco route, attempt $attempt: DRT-1231, $freed more nets unrouted"
  }
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
  }
  return $markers
}
set markers [eco_route]

# ------------------------------------------------------------
# Tie nets extracted in pieces
# ------------------------------------------------------------

# In run 020 sign-off's extraction left four spare tie nets in two
# pieces each (spare_46_low, spare_171_low, spare_175_low,
# spare_183_low) while LVS of the same layout was clean. The extractor
# orders each net's wires into a tree from its driver; at these nets it
# began a second tree at a spare cell's pin, so the piece with that
# cell's inputs had no resistor to the tie. Routing the four nets again
# in the same surroundings gave the same wires and the same pieces (a
# trial on run 020's eco_final database). Here each piece without the
# driver gets a tie cell of its own, placed beside its cells, and its
# pins a net of their own; the extraction runs again after each round,
# in a session of its own, until no net is in pieces.
proc extraction_pieces {round} {
  global build
  set db   $build/eco_final_pieces.odb
  set spef $build/eco_final_pieces.spef
  write_db $db
  exec env DB=$db SPEF=$spef openroad -no_init -no_splash -threads 1 -exit \
    flow/dxe_top/pieces_extract.tcl >$build/logs/eco_final_pieces_$round.log 2>@1
  file delete $db
  set status [catch {exec python3 flow/common/spef_pieces.py $spef} out options]
  if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    error "pieces check did not run: $out"
  }
  if {$status && [lindex [dict get $options -errorcode] 2] != 1} {
    error "pieces check failed to read $spef: $out"
  }
  regsub {\n?child process exited abnormally$} $out "" out
  if {![regexp -line {^nets (\d+) split (\d+)$} $out -> nets split]} {
    error "pieces check gave no summary: $out"
  }
  set detached {}
  foreach line [split $out \n] {
    if {[regexp {^net (\S+) pieces \d+$} $line -> net]} continue
    if {[regexp {^  piece \d+ driver: } $line]} continue
    if {[regexp {^  piece \d+: (.*)$} $line -> pins]} {
      lappend detached [list $net $pins]
    } elseif {![regexp {^nets } $line]} {
      error "pieces check line not understood: $line"
    }
  }
  puts "extraction pieces, round $round: $nets nets, $split in pieces, [llength $detached] pieces without the driver"
  return $detached
}

proc tie_detached_piece {net_name pins} {
  global block
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "$net_name is extracted in pieces and is not driven by a tie cell"
  }
  set old_tie [$driver getInst]
  set index 1
  while {[$block findInst [$old_tie getName]_$index] ne "NULL" || [$block findNet ${net_name}_$index] ne "NULL"} {
    incr index
  }
  set tie     [odb::dbInst_create $block [$old_tie getMaster] [$old_tie getName]_$index]
  set new_net [odb::dbNet_create $block ${net_name}_$index]
  set xs {}
  set ys {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "pieces check names an unknown instance: $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "pieces check names a pin not on $net_name: $pin" }
    $iterm disconnect
    $iterm connect $new_net
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  $tie setLocation [expr {int([::tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $tie setPlacementStatus PLACED
  [$tie findITerm [[$driver getMTerm] getName]] connect $new_net
  puts "[$tie getName] drives [llength $pins] pins of $net_name, now ${net_name}_$index"
  return [list $tie $net $new_net]
}

set tie_pieces 0
for {set round 1} {1} {incr round} {
  set detached [extraction_pieces $round]
  if {![llength $detached]} break
  if {$round > 3} {
    error "nets still extracted in pieces after 3 rounds: [lsort -unique [lmap piece $detached {lindex $piece 0}]]"
  }
  global_route -start_incremental
  set new_ties {}
  set nets {}
  unset_dont_touch [get_cells spare_*]
  foreach piece $detached {
    lassign [tie_detached_piece {*}$piece] tie old_net new_net
    lappend new_ties $tie
    lappend nets $old_net $new_net
    incr tie_pieces
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_ties $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # global_connect passes over dont_touch cells, so the new ties get
  # their supplies first
  global_connect
  set_dont_touch [get_cells spare_*]
  global_route -end_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set markers [eco_route]
}
file delete $build/eco_final_pieces.spef

# The partition's abstract has no antenna values, so no check counted
# the top's wire into a partition input against a gate. The stricter
# antenna deck read 511 and 453 on u_ch1's scan_in[0] and scan_in[2] in
# run 021. Each input gets the gate of the smallest cell that the
# partition puts at a port (sg13g2_dlygate4sd3_1, 0.1092 um2), which
# counts an input with a larger buffer or its own diode too strictly.
set partition [[ord::get_db] findMaster dxe_channel]
foreach mterm [$partition getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
  if {[$mterm hasDefaultAntennaModel]} continue
  [$mterm createDefaultAntennaModel] addGateAreaEntry 0.1092
}

# antenna rounds, as in the eco stage
set antennas_routed [check_antennas -report_file $build/reports/eco_final_antenna_first.rpt]
set antennas $antennas_routed
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  set markers [eco_route]
  set antennas [check_antennas -report_file $build/reports/eco_final_antenna_$round.rpt]
  puts "antenna round $round: $antennas nets left"
}

# The antenna rounds route again; the extraction is checked once more.
# In the first run 021 the antenna rounds came before the ties, and the
# tie round's route left 2 nets over the antenna ratio (816 against 200
# on u_cfg_decode.packet_data[10]'s net).
if {[llength [extraction_pieces last]]} {
  error "nets extracted in pieces after the antenna rounds"
}
file delete $build/eco_final_pieces.spef

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

if {$markers > 0} {
  error "the last detailed route left $markers violations, see $drc_report"
}
check_placement -verbose
check_macros
check_supplies 0
set antennas [check_antennas -report_file $build/reports/eco_final_antenna.rpt]
write_stage eco_final
if {![design_is_routed]} {
  error "dxe_top has unrouted nets after the final repair"
}

rename_instance_nets
set_lef_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_final.spef
read_scaled_spef $build/eco_final.spef
set after [slack_summary after]
puts $after

set file [open $build/reports/eco_final_summary.txt w]
puts $file $before
puts $file $after
puts $file [format "%-24s %8d" "nets routed again" [dict size $touched]]
puts $file [format "%-24s %8d" "tie pieces tied apart" $tie_pieces]
puts $file [format "%-24s %8d" "drc markers" $markers]
puts $file [format "%-24s %8d" "antenna nets before" $antennas_routed]
puts $file [format "%-24s %8d" "antenna violations" $antennas]
close $file
