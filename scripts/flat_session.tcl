# ============================================================
# flat_session.tcl    Flat dxe_top timing session for the checks
# ============================================================

# The caller defines judge, figure and finish, and sets check_name.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set report  $::env(REPORT)
set partition_instances {u_ch0 u_ch1 u_ch2 u_ch3}
set spef_instances      $partition_instances
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
  source $::env(CHECK_OVERRIDE)
}

set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

# The Liberty that sign-off and the flow read: the kit's files,
# standard cells at revision 0.1.4. SRAMs: the same bytes as the copies
# that sign-off reads (it mends the platform's 1P max_capacitance of
# "6.4e-14" to the kit's 0.064).
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs     [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libs $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
set netlists [list $::env(CHANNEL_NETLIST) $::env(TOP_NETLIST)]
set spefs    [list $::env(TOP_SPEF) $::env(CHANNEL_SPEF)]
# The constraints of each sign-off mode, as signoff/dxe_top.toml lists them
set sdcs     [list sdc/dxe_top_$mode.sdc]
if {$mode in {func mbist}} {
  lappend sdcs sdc/dxe_top_scan_off.sdc
}

foreach file [concat $libs $netlists $spefs $sdcs] {
  if {![file isfile $file]} {
    finish ERROR "missing input $file"
  }
}

# The output of a script, which must not fail
proc captured {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    finish ERROR "$what: $message"
  }
  return $output
}

# Every warning while the design and its parasitics are read is taken
# as unread input.
proc read_quietly {what script} {
  set output [uplevel 1 [list captured $what $script]]
  set warnings [regexp -all -inline -line {^(Warning|Error).*$} $output]
  if {[regexp {pin (\S+):\d+ not found} [lindex $warnings 0] -> name]} {
    finish ERROR "$what: [llength $warnings] warnings, first for $name, a net named like an instance"
  }
  if {[llength $warnings]} {
    finish ERROR "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# ------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------

foreach lib $libs {
  read_quietly "read_liberty [file tail $lib]" { read_liberty $lib }
}
foreach netlist $netlists {
  read_quietly "read_verilog $netlist" { read_verilog $netlist }
}
read_quietly "link_design dxe_top" { link_design -no_black_boxes dxe_top }

foreach instance $partition_instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "dxe_channel"} {
    finish ERROR "$instance is not a dxe_channel instance in the top netlist"
  }
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# Sign-off scales the nominal extraction's capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, and so does this session.
proc scaled_spef {spef level} {
  global corner report
  array set scale {slow 1.12 fast 0.88}
  set scaled [file dirname $report]/${level}_$corner.spef
  set input  [open $spef r]
  set output [open $scaled w]
  set found 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale($corner) PF"
      incr found
    }
    puts $output $line
  }
  close $input
  close $output
  if {$found != 1} {
    finish ERROR "$spef has no line *C_UNIT 1 PF to scale"
  }
  return $scaled
}

# The top's own nets first, then each partition instance's nets under
# its path.
set top_spef     [scaled_spef $::env(TOP_SPEF) dxe_top]
set channel_spef [scaled_spef $::env(CHANNEL_SPEF) dxe_channel]
read_quietly "read_spef [file tail $::env(TOP_SPEF)]" { read_spef $top_spef }
foreach instance $spef_instances {
  read_quietly "read_spef -path $instance" { read_spef -path $instance $channel_spef }
}
file delete $top_spef $channel_spef

set annotation [captured report_parasitic_annotation { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  finish ERROR "report_parasitic_annotation gave no count"
}

# Outputs that drive no net, such as those of spare cells and unused
# SRAM ports, have nothing to annotate.
set partial_start [string first "partially unannotated drivers" $annotation]
set missing {}
set open_outputs 0
foreach line [regexp -all -inline -line {^ \S+$} [string range $annotation 0 $partial_start]] {
  set name [string trim $line]
  set pin  [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open_outputs
      continue
    }
  }
  lappend missing $name
}

# A spare group's tie net can be extracted in two pieces where its wire
# passes through a cell pin (run 020: spare_175 and spare_46). A tie
# cell drives a constant and starts no timed path, so such a net counts
# apart; any other partial driver is an error.
set partial_ties 0
set partial_names [regexp -all -inline -line {^ \S+$} [string range $annotation $partial_start end]]
if {[llength $partial_names] != $partial} {
  finish ERROR "report_parasitic_annotation lists [llength $partial_names] of $partial partial drivers"
}
foreach line $partial_names {
  set name [string trim $line]
  set pin  [get_pins -quiet $name]
  if {[llength $pin] && [regexp {^sg13g2_tie(lo|hi)$} [get_property [get_lib_cells -of_objects [$pin instance]] name]]} {
    incr partial_ties
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  finish ERROR "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
}
figure unloaded_outputs $open_outputs
figure partial_tie_nets $partial_ties

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

# The SDC counts port budgets from at_mean_arrival. Sign-off takes that
# mean at the top, where the partitions are timing views and the SRAMs
# are macros, so only the top's own registers count. The clock pins of
# the others are held at 0 while the SDC is read and released after it,
# so that the reference does not move into a partition's clock tree.
# set_disable_timing would leave the net arc into each pin, and the
# clock with it.
set hidden_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner in $partition_instances ||
      [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend hidden_clock_pins $pin
  }
}
if {![llength $hidden_clock_pins]} {
  finish ERROR "no partition or SRAM clock pins to leave out of the port reference"
}

set_case_analysis 0 $hidden_clock_pins
foreach sdc $sdcs {
  read_quietly "read_sdc $sdc" { read_sdc $sdc }
}
set references {}
if {$::clock_tree_built} {
  foreach clock {core_clk host_clk tck} {
    set pin [array names ::clock_arrival::chosen $clock,*]
    if {[llength $pin] != 1} {
      finish ERROR "[llength $pin] port references for $clock"
    }
    set pin [string range [lindex $pin 0] [string length $clock,] end]
    if {[lindex [split $pin /] 0] in $partition_instances} {
      finish ERROR "port reference of $clock inside a partition ($pin)"
    }
    lappend references $clock $pin [mean_clock_arrival $clock]
  }
}
unset_case_analysis $hidden_clock_pins

set parasitics [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ? "placement estimate" : "extracted"}]
set clocks     [expr {$::clock_tree_built ? "propagated" : "ideal"}]
foreach {clock pin mean} $references {
  figure "reference $clock" [format "%.3f ns mean, %s" $mean $pin]
}
