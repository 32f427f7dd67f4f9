# ============================================================
# eco.tcl    Setup and hold repair on the routed dxe_top
# ============================================================

source flow/dxe_top/setup.tcl

read_backend_stage route
set ::clock_tree_built 1
read_top_sdc

set block [ord::get_db_block]

set_clock_layers
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
set_route_adjustments

# Sign-off takes the kit's nominal extraction rules with capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one, so the
# repair reads the same scaling, written into each SPEF's unit line,
# as the partition's close stage does.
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

# The margin covers what the scaled extraction still misses at the
# fast corner.
set hold_margin 0.06
set drc_report  $build/reports/eco_drc.rpt

proc slack_summary {label} {
  format "%-8s setup slow %7.3f  hold slow %7.3f  hold fast %7.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]
}

# ------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------

# The route stage's extraction is read, because an extraction in this
# session leaves wires that the router then refuses (DRT-1010, a
# non-orthogonal Metal3 wire on scan_out[22]).
read_scaled_spef $build/route.spef
set before [slack_summary before]
puts $before

global_route -start_incremental

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

unset_dont_touch [get_cells spare_*]
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100
# as after the tree, the nets between the edge pins and the partitions
# get no hold buffers
set edge_nets [get_nets {ch*_pat_* ch*_frm_*}]
set_dont_touch $edge_nets
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
unset_dont_touch $edge_nets
detailed_placement
optimize_mirroring
set_dont_touch [get_cells spare_*]

# Every net at a new, moved or resized cell loses its wires and is
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again after repair: [dict size $touched]"
global_route -end_incremental
global_connect

# Antennas are repaired on the global route, ahead of the one detailed
# route, since each later round would route every net again.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect

# The router's fifth iteration, the first on guide tiles, ran over 40
# minutes on the last 90 violations without an end (run 009), also with
# -droute_end_iter 5. The call stops after iterations 0 to 4, and what is
# left is counted below. A second call routes every net again from its
# guides, about 45 minutes at this size.
#
# The router can also stop with DRT-1231, a pin without an access point,
# on nets that the repair left alone (run 009). Their wires are then
# destroyed too, and the route is run again.
proc route_rounds {report} {
  global block
  file delete $report
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 4 -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "detailed route: $message"
  }
  set nets [dict create]
  foreach {line pin} $pins {
    set split [string last / $pin]
    set name  [string range $pin 0 [expr {$split - 1}]]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "detailed route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "pins without access: [expr {[llength $pins] / 2}], nets routed again: [dict size $nets]"
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 4 -verbose 1
}

route_rounds $drc_report

# ------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies 0
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
}
write_stage eco
if {![design_is_routed]} {
  error "dxe_top has unrouted nets after the repair"
}

# A net named like an instance loses its parasitics in the timer, so
# such a net takes a suffix before the final extraction.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco.spef
read_scaled_spef $build/eco.spef
set after [slack_summary after]
puts $after

set file [open $build/reports/eco_summary.txt w]
puts $file $before
puts $file $after
puts $file [format "%-24s %8d" "nets routed again" [dict size $touched]]
puts $file [format "%-24s %8d" "drc markers" $markers]
puts $file [format "%-24s %8d" "antenna violations" $antennas]
close $file
