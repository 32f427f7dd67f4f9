# ============================================================
# setup.tcl    Hand-off views: level, libraries and modes
# ============================================================

set level     $::env(LEVEL)
set out       $::env(OUT)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Standard cells: the kit's Liberty (revision 0.1.4), as sign-off reads it
set cell_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_thread_count $::env(THREADS)

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------

# The top reads the partition's hand-off views from PARTITION_VIEWS.
array set sram_of {
  dxe_channel RM_IHPSG13_1P_512x64_c2_bm_bist
  dxe_top     RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram $sram_of($level)

# The constraint files of each mode, as sign-off reads them
set mode_sdc [dict create \
  dxe_channel [dict create \
    func       {sdc/dxe_channel_func.sdc} \
    scan_shift {sdc/dxe_channel_scan_shift.sdc} \
    mbist      {sdc/dxe_channel_mbist.sdc}] \
  dxe_top [dict create \
    func       {sdc/dxe_top_func.sdc sdc/dxe_top_scan_off.sdc} \
    scan_shift {sdc/dxe_top_scan_shift.sdc} \
    mbist      {sdc/dxe_top_mbist.sdc sdc/dxe_top_scan_off.sdc}]]

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------

array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Sign-off extracts with the kit's nominal rules and scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one.
array set cap_scale {
  slow 1.12
  typ  1
  fast 0.88
}

proc level_libraries {corner} {
  global cell_libs sram_dir sram level cell_lib sram_lib
  set libs [list $cell_libs/$cell_lib($corner).lib $sram_dir/lib/${sram}_$sram_lib($corner).lib]
  if {$level eq "dxe_top"} {
    lappend libs $::env(PARTITION_VIEWS)/dxe_channel_$corner.lib
  }
  return $libs
}

proc level_lefs {} {
  global platform sram_dir sram level
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram.lef]
  if {$level eq "dxe_top"} {
    lappend lefs $::env(PARTITION_VIEWS)/dxe_channel.lef
  }
  return $lefs
}

# One corner a session, so that every view and every arc belongs to it
proc read_corner {corner} {
  foreach lib [level_libraries $corner] {
    read_liberty $lib
  }
}

# Every STA warning while the constraints are read is an error.
proc read_mode_sdc {mode} {
  global mode_sdc level
  foreach sdc [dict get $mode_sdc $level $mode] {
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
}
