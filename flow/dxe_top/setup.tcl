# ============================================================
# setup.tcl    Views, constraints and checks for every stage
# ============================================================

set build    $::env(TOP_BUILD)
set views    $::env(TOP_CHANNEL_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_log RM_IHPSG13_2P_512x32_c2_bm_bist
set flow_sdc sdc/dxe_top_func.sdc

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

proc read_top_lefs {} {
  global platform sram_dir sram_log views
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $views/dxe_channel.lef
  read_lef $sram_dir/lef/$sram_log.lef
}

# Timing at the top uses the slow corner alone, with the partitions by
# their slow Liberty view.
proc read_top_libs {} {
  global platform sram_dir sram_log views
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_log}_slow_1p08V_125C.lib
  read_liberty $views/dxe_channel_slow.lib
}

proc read_stage {name} {
  global build platform
  read_top_libs
  read_db $build/$name.odb
  source $platform/setRC.tcl
}

proc write_stage {name} {
  global build
  write_db $build/$name.tmp.odb
  file rename -force $build/$name.tmp.odb $build/$name.odb
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Each check stops the stage with an error, so that make fails.

# Read the constraints and fail on any name that matches nothing.
proc read_top_sdc {} {
  global flow_sdc
  utl::teeStringBegin
  read_sdc $flow_sdc
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {not found|matches nothing|no objects} $text]
  if {$misses > 0} {
    error "$flow_sdc: $misses constraint names match nothing"
  }
}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  if {[regexp -line {unconstrained endpoint} $text]} {
    error "unconstrained endpoints found"
  }
}

# Macros lie inside the core, on the placement grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the site or manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on VDD or VSS, and each supply
# net passes the grid check once the grid exists.
proc check_supplies {{grid 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file [file join $::build reports grid_$net.rpt]
    }
  }
}
