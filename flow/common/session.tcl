# ============================================================
# session.tcl    Shared procedures of the partition and top flows
# ============================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_views   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Standard cells: the kit's Liberty (revision 0.1.4), as sign-off reads it
set cell_libs    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------

# Slow and fast corners in one session; the views are written one
# corner a session elsewhere.
proc read_libraries {macros {corners {slow fast}}} {
  set cells(slow) sg13g2_stdcell_slow_1p08V_125C
  set cells(typ)  sg13g2_stdcell_typ_1p20V_25C
  set cells(fast) sg13g2_stdcell_fast_1p32V_m40C
  set rams(slow)  slow_1p08V_125C
  set rams(typ)   typ_1p20V_25C
  set rams(fast)  fast_1p32V_m55C

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::cell_libs/$cells($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner $::sram_views/lib/${macro}_$rams($corner).lib
    }
  }
}

proc read_physical {macros} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::sram_views/lef/$macro.lef
  }
}

# Every STA warning while the constraints are read is an error, so
# that a name that matches nothing stops the flow.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $output]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc names_of {objects} {
  lmap object $objects { get_full_name $object }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

proc check_constraints {report} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks
  set output [utl::redirectStringEnd]
  set file [open $report w]
  puts $file $output
  close $file
  if {[string trim $output] ne ""} {
    puts $output
    error "check_setup is not clean, see $report"
  }

  # check_setup passes outputs and register inputs that no delay
  # reaches, which the unconstrained path group shows. That group also
  # holds clock pins behind the clock gates, macro pins that their
  # Liberty does not check, and unloaded spare outputs, which are
  # skipped.
  utl::redirectStringBegin
  report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000
  set output [utl::redirectStringEnd]
  set loose {}
  foreach line [split $output \n] {
    if {![regexp {^(\S+) \((\S+)\)\s+INF} $line -> name cell]} continue
    if {$cell ne "output"} {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock] ||
          [[[ord::get_db] findMaster $cell] isBlock]} continue
    }
    lappend loose $name
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints, first [lindex $loose 0]"
  }
}

# Every supply pin must sit on a special net of its own kind.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not on a supply net"
  }
}

proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "check_power_grid -net $net: $message"
    }
  }
}

# Macros lie inside the core, on the manufacturing and site grids,
# and overlap nothing.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [$tech getManufacturingGrid]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  set site  [$row getSite]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {($x - $origin_x) % [$site getWidth] || ($y - $origin_y) % [$site getHeight]} {
      lappend faults "$name is off the site grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  return [llength $macros]
}

proc check_legal {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "check_placement: $message"
  }
  check_macros
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

proc report_timing_summary {report corner} {
  set file [open $report w]
  puts $file [format "corner                %s"   $corner]
  puts $file [format "setup_worst_slack_ns  %.3f" [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
  puts $file [format "setup_tns_ns          %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $file [format "setup_violations      %d"   [sta::endpoint_violation_count max]]
  close $file
}
