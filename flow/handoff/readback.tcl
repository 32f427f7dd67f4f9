# ============================================================
# readback.tcl    Reads one level's hand-off views back
# ============================================================

source flow/handoff/setup.tcl
set step   $::env(STEP)
set report [open $out/readback.txt a]
fconfigure $report -buffering line
set faults 0

proc note {text} {
  puts $::report $text
  puts $text
}

proc fault {text} {
  incr ::faults
  note "FAIL  $text"
}

# Runs a read command with its messages captured, and notes how many
# warnings it gave, by message number.
proc read_step {label script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set output [utl::redirectStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $output]
  set kinds {}
  foreach warning $warnings {
    regexp {^\[WARNING ([A-Z]+-\d+)\]} $warning -> id
    if {![dict exists $kinds $id]} {
      dict set kinds $id [list 0 $warning]
    }
    dict set kinds $id [list [expr {[lindex [dict get $kinds $id] 0] + 1}] [lindex [dict get $kinds $id] 1]]
  }
  note [format "%-44s %s" $label [expr {$failed ? "not read" : "read, [llength $warnings] warnings"}]]
  dict for {id entry} $kinds {
    note [format "    %5d x %s" [lindex $entry 0] [string range [lindex $entry 1] 0 110]]
  }
  if {$failed} {
    fault "$label: $message"
  }
  return [expr {!$failed}]
}

note ""
note "$level, $step[expr {$step eq "netlist" ? " $::env(MODE) $::env(CORNER)" : ""}]"
note [string repeat - 60]

# ------------------------------------------------------------
# Abstract, timing models and LVS netlist
# ------------------------------------------------------------

if {$step eq "views"} {
  foreach lef [level_lefs] {
    read_step "LEF [file tail $lef]" [list read_lef $lef]
  }
  if {[read_step "LEF $level.lef" [list read_lef $out/$level.lef]]} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      fault "$level.lef holds no macro $level"
      set lef_pins {}
    } else {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set lef_pins {}
      set supplies {}
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
          lappend supplies [$pin getName]
        } else {
          lappend lef_pins [$pin getName]
        }
      }
      note [format "    macro %s, %.2f x %.2f um, %d signal pins, supplies %s, %d obstructions" \
        $level [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [llength $lef_pins] [join $supplies ,] [llength [$master getObstructions]]]
      set unplaced [llength [lmap pin [$master getMTerms] { if {[llength [$pin getMPins]]} continue; set pin }]]
      if {$unplaced || ![llength $lef_pins]} {
        fault "$level.lef: [llength $lef_pins] signal pins, $unplaced without a shape"
      }
    }
  }

  foreach corner {slow typ fast} {
    set library ${level}_$corner
    if {![read_step "Liberty $library.lib" [list read_liberty $out/$library.lib]]} continue
    set cell [get_lib_cells -quiet $library/$level]
    if {$cell eq ""} {
      fault "$library.lib holds no cell $level"
      continue
    }
    set pins [lmap pin [get_lib_pins $library/$level/*] {
      if {[$pin is_bus]} continue
      get_name $pin
    }]
    set roles {}
    set arcs 0
    foreach set [$cell timing_arc_sets] {
      dict incr roles [$set role]
      incr arcs [llength [$set timing_arcs]]
    }
    note [format "    %d pins, %d arc sets, %d arcs" [llength $pins] [llength [$cell timing_arc_sets]] $arcs]
    note "    [join [lmap {role count} $roles { format "%s %d" $role $count }] {, }]"
    set missing [lmap pin $lef_pins { if {$pin in $pins} continue; set pin }]
    if {[llength $missing]} {
      fault "$library.lib lacks [llength $missing] of the LEF's pins, first [lindex $missing 0]"
    }
    if {!$arcs} {
      fault "$library.lib has no timing arc"
    }
  }

  # Every cell of the LVS netlist must be a subcircuit of the kit's CDL
  # or, at the top, of the partition's.
  set defined {}
  set cdl_files [list $platform/cdl/sg13g2_stdcell.cdl $sram_dir/cdl/$sram.cdl]
  if {$level eq "dxe_top"} {
    lappend cdl_files $::env(PARTITION_VIEWS)/dxe_channel.cdl
  }
  foreach file $cdl_files {
    set stream [open $file]
    foreach name [regexp -all -inline -line -nocase {^\.SUBCKT\s+(\S+)} [read $stream]] {
      lappend defined $name
    }
    close $stream
  }
  set defined [lsort -unique $defined]
  set stream [open $out/$level.cdl]
  set text [string map {"\n+" " "} [read $stream]]
  close $stream
  set instances 0
  set masters {}
  foreach line [split $text \n] {
    if {![string match X* $line]} continue
    incr instances
    dict incr masters [lindex $line end]
  }
  set ports [regexp -line -inline -nocase "^\\.SUBCKT\\s+$level\\s+(.*)\$" $text]
  set ports [lindex $ports 1]
  set unknown [lmap master [dict keys $masters] { if {$master in $defined} continue; set master }]
  note [format "%-44s %d instances of %d cells, %d ports, supplies %s" "CDL $level.cdl" $instances \
    [dict size $masters] [llength $ports] [join [lmap port $ports { if {$port ni {VDD VSS}} continue; set port }] ,]]
  if {!$instances || [llength $unknown]} {
    fault "$level.cdl: [llength $unknown] cells without a subcircuit, first [lindex $unknown 0]"
  }
}

# ------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------

if {$step eq "netlist"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  read_corner $corner
  foreach lef [level_lefs] {
    read_step "LEF [file tail $lef]" [list read_lef $lef]
  }
  read_step "Verilog $level.v" [list read_verilog $out/$level.v]
  if {[read_step "link $level" [list link_design $level]]} {
    set kinds {}
    foreach inst [get_cells *] {
      set cell [get_property $inst ref_name]
      dict incr kinds [expr {[string match sg13g2_* $cell] ? "standard cells" : $cell}]
    }
    note [format "    %d ports, %d nets, %d instances" [llength [get_ports *]] [llength [get_nets *]] [llength [get_cells *]]]
    dict for {kind count} $kinds {
      note [format "    %6d %s" $count $kind]
    }

    read_step "SDC ${level}_${mode}_$corner.sdc" [list read_sdc $out/${level}_${mode}_$corner.sdc]
    note [format "    %d clocks: %s" [llength [all_clocks]] [join [lmap clock [all_clocks] { get_name $clock }] {, }]]
    read_step "SPEF ${level}_$corner.spef" [list read_spef $out/${level}_$corner.spef]

    # Clock tree dummy loads and spare cells drive no net, so only
    # drivers with a load count as missing parasitics.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set unloaded 0
    set loaded {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} continue
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    note [format "    parasitics missing on %d loaded drivers, %d unloaded drivers skipped" [llength $loaded] $unloaded]
    if {[llength $loaded]} {
      fault "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    note [format "    %-10s %-5s setup slack %8.3f ns, hold slack %8.3f ns" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

close $report
if {$faults} {
  puts "$level $step: $faults read-back faults, see $out/readback.txt"
  exit 1
}
