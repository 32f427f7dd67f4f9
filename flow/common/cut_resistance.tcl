# ============================================================
# cut_resistance.tcl    Via resistances from the technology LEF
# ============================================================

# The platform's setRC.tcl gives the cuts a tenth of the technology
# LEF's resistance (Via1 2 ohm against 20), and the databases keep it.
# The rules file holds no via resistance, so extraction takes the
# database's. Each cut is set back to the LEF's value before an
# extraction, as sign-off's extraction does.
proc set_lef_cut_resistances {} {
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set lef [read $file]
  close $file
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![regexp "LAYER $name\\s*\\n(.*?)\\n\\s*END $name" $lef -> body] ||
        ![regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
      error "the technology LEF gives no resistance for $name"
    }
    $layer setResistance $ohms
    incr count
  }
  if {$count < 7} {
    error "only $count cut layers found"
  }
}

# Sign-off extracts with the kit's nominal rules and scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one.
proc scaled_spef {spef corner} {
  array set scale {slow 1.12 typ 1.0 fast 0.88}
  set scaled [file rootname $spef]_$corner.spef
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
    error "$spef has no line *C_UNIT 1 PF to scale"
  }
  return $scaled
}
