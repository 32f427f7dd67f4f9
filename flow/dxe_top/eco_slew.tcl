# ============================================================
# eco_slew.tcl    Slew and capacitance limits on the final extraction
# ============================================================

# The repair stages check slew and capacitance on their own estimate of
# the nets that they change. In run 024 the eco stage's clones of four
# clock gates of u_merge (x about 1,500 um) were fed by wire14126 from
# the scan_mode branch at x 3,315 um, and the router took that branch
# round u_ch1 along the die's north edge: 6.8 mm of wire, 0.80 pF, and
# 2.868 ns of slew at wire14126/A against the limit of 2.507 ns (sign-off
# electrical check, slow corner, every mode). repair_design left it,
# since it sizes on its own estimate of the wire.
#
# This stage reads the eco_final stage's extraction, scaled as sign-off
# scales it, and lists every pin over its slew limit and every driver
# over its capacitance limit at either corner. A load that is over its
# slew limit on a net of a buffer tree (nets joined by sg13g2_buf_*
# cells only, so every net of the tree carries the same value) is moved
# to the net of that tree whose driver stands nearest to it, its own
# fanout left out. Only the changed nets are routed again; the
# extraction is then checked once more, and any pin still over a limit,
# or one that no such move can mend, stops the stage.

source flow/dxe_top/setup.tcl

read_backend_stage eco_final
set ::clock_tree_built 1
read_top_sdc

set block [ord::get_db_block]

set_clock_layers
set_route_adjustments

# Net names as the eco_final stage wrote them into its SPEF.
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

# extraction scaled as sign-off scales it
proc read_scaled_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set input  [open $spef r]
    set output [open $scaled w]
    set scaled_unit 0
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled_unit 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled_unit} { error "$spef has no line *C_UNIT 1 PF to scale" }
    read_spef -corner $corner $scaled
  }
}

# Pins over their slew limit and drivers over their capacitance limit,
# at both corners, with scan_mode and scan_en free, as sign-off's
# electrical check reads them in every mode.
proc limit_violations {} {
  set ports [get_ports {scan_mode scan_en}]
  unset_case_analysis $ports
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set report [utl::redirectStringEnd]
  set_case_analysis 0 $ports
  return $report
}
proc parse_violations {text} {
  set slews {}
  set caps  {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^\s*max slew\s*$} $line]} { set kind slew; continue }
    if {[regexp {^\s*max capacitance\s*$} $line]} { set kind cap; continue }
    if {[regexp {^\s*$|^\s*Pin\s+Limit|^-+$} $line]} continue
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$kind eq "slew"} { dict set slews $pin [list $limit $value] }
      if {$kind eq "cap"}  { dict set caps  $pin [list $limit $value] }
      continue
    }
    error "limit report line not understood: $line"
  }
  return [list $slews $caps]
}

proc buffer_output {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "NULL" }
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}
# the nets of a buffer tree from its root net down, leaving out the
# fanout of one instance
proc tree_nets {net skip} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    set out [buffer_output $inst]
    if {$out ne "NULL"} { lappend nets {*}[tree_nets $out $skip] }
  }
  return $nets
}

read_scaled_spef $build/eco_final.spef
lassign [parse_violations [limit_violations]] slews caps
puts "before: [dict size $slews] pins over their slew limit, [dict size $caps] drivers over their capacitance limit"
dict for {pin figures} $slews { puts "  slew $pin [lindex $figures 1] ns, limit [lindex $figures 0] ns" }
dict for {pin figures} $caps  { puts "  capacitance $pin [lindex $figures 1] pF, limit [lindex $figures 0] pF" }
if {[dict size $caps]} { error "drivers over their capacitance limit, which this stage does not mend" }

# ------------------------------------------------------------
# Moves
# ------------------------------------------------------------

global_route -start_incremental
set touched [dict create]
set moves {}
dict for {pin figures} $slews {
  set slash [string last / $pin]
  set name  [string range $pin 0 [expr {$slash - 1}]]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "slew over its limit on $pin, not an instance pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} { error "slew over its limit on $pin, not a load" }
  set net [$iterm getNet]
  # up the tree to its root net
  set root $net
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "NULL"} break
    if {[buffer_output [$driver getInst]] ne $root} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set root [$input getNet]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate [tree_nets $root $inst] {
    if {$candidate eq $net} continue
    set driver [net_driver $candidate]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "slew over its limit on $pin ([lindex $figures 1] ns), and no other net of its buffer tree"
  }
  $iterm disconnect
  $iterm connect $best
  dict set touched [$net getName] $net
  dict set touched [$best getName] $best
  set line "$pin ([lindex $figures 1] ns) moved from [$net getName] to [$best getName],\
    driven by [[[net_driver $best] getInst] getName] [expr {$best_distance / 1000.0}] um away"
  puts $line
  lappend moves $line
}
global_route -end_incremental
global_connect

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------
# ECO route, antennas, tie pieces
# ------------------------------------------------------------

set drc_report $build/reports/eco_slew_drc.rpt
proc eco_route {} {
  global drc_report
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
  }
  return $markers
}
set markers 0
if {[dict size $touched]} { set markers [eco_route] }

set antennas_routed [check_antennas -report_file $build/reports/eco_slew_antenna_first.rpt]
set antennas $antennas_routed
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  set markers [eco_route]
  set antennas [check_antennas -report_file $build/reports/eco_slew_antenna_$round.rpt]
  puts "antenna round $round: $antennas nets left"
}

# As after the eco_final stage: sign-off's extractor must see every net
# as one piece (flow/common/spef_pieces.py), checked on an extraction in
# a session of its own.
set db   $build/eco_slew_pieces.odb
set spef $build/eco_slew_pieces.spef
write_db $db
exec env DB=$db SPEF=$spef openroad -no_init -no_splash -threads 1 -exit \
  flow/dxe_top/pieces_extract.tcl >$build/logs/eco_slew_pieces.log 2>@1
file delete $db
set status [catch {exec python3 flow/common/spef_pieces.py $spef} out options]
if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
  error "pieces check did not run: $out"
}
if {![regexp -line {^nets (\d+) split (\d+)$} $out -> nets split]} {
  error "pieces check gave no summary: $out"
}
if {$split != 0} { error "nets extracted in pieces after the slew moves: $out" }
file delete $spef

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies 0
set antennas [check_antennas -report_file $build/reports/eco_slew_antenna.rpt]
if {$antennas} { error "$antennas nets over the antenna ratio after the slew moves" }
if {$markers} { error "$markers DRC markers after the slew moves" }
write_stage eco_slew
if {![design_is_routed]} {
  error "dxe_top has unrouted nets after the slew moves"
}

rename_instance_nets
set_lef_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_slew.spef
read_scaled_spef $build/eco_slew.spef
lassign [parse_violations [limit_violations]] slews_after caps_after

set_case_analysis 0 [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
unset_case_analysis [get_ports scan_en]
set after [format "after    setup slow %7.3f with scan_en 0, %7.3f with scan_mode 1; hold slow %7.3f, fast %7.3f" \
  $setup [shift_setup_slack] [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
  [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
puts $after

set file [open $build/reports/eco_slew_summary.txt w]
puts $file [format "%-24s %8d" "slew pins before" [dict size $slews]]
foreach line $moves { puts $file "  $line" }
puts $file [format "%-24s %8d" "slew pins after" [dict size $slews_after]]
puts $file [format "%-24s %8d" "capacitance after" [dict size $caps_after]]
puts $file $after
puts $file [format "%-24s %8d" "nets routed again" [dict size $touched]]
puts $file [format "%-24s %8d" "drc markers" $markers]
puts $file [format "%-24s %8d" "antenna nets before" $antennas_routed]
puts $file [format "%-24s %8d" "antenna violations" $antennas]
close $file

if {[dict size $slews_after] || [dict size $caps_after]} {
  file delete $build/eco_slew.odb
  error "after the slew moves: [dict size $slews_after] pins over their slew limit\
    ([dict keys $slews_after]), [dict size $caps_after] drivers over their capacitance limit"
}
