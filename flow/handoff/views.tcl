# ============================================================
# views.tcl    Abstract, netlists and parasitics of one level
# ============================================================

source flow/handoff/setup.tcl
set database $::env(DATABASE)
file mkdir $out

read_corner slow
read_db $database/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database/6_final.odb holds [$block getName], not $level"
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/$level.lef

# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

# Fill, decap and tap cells have no signal pin and stay out of the
# logical netlist. The LVS netlist keeps them, since the decaps hold
# devices.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$level.v

set cdl_masters [list $platform/cdl/sg13g2_stdcell.cdl $sram_dir/cdl/$sram.cdl]
if {$level eq "dxe_top"} {
  lappend cdl_masters $::env(PARTITION_VIEWS)/dxe_channel.cdl
}
write_cdl -include_fillers -masters $cdl_masters $out/$level.cdl

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# The rules file holds no via resistance, so each cut takes the value
# of the kit's technology LEF, as in sign-off's extraction.
set tech_lef [read [open $platform/lef/sg13g2_tech.lef]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set name [$layer getName]
  if {![regexp "LAYER $name\\s*\\n(.*?)\\n\\s*END $name" $tech_lef -> body] ||
      ![regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} {
    error "the technology LEF states no resistance for $name"
  }
  puts [format "cut %-8s %6.2f ohm (database %.4f)" $name $ohms [$layer getResistance]]
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${level}_nominal.spef

# One file a corner, the nominal extraction with its capacitance unit
# scaled
foreach corner {slow typ fast} {
  set input  [open $out/${level}_nominal.spef r]
  set output [open $out/${level}_$corner.spef w]
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $cap_scale($corner) PF"
    }
    puts $output $line
  }
  close $input
  close $output
}
file delete $out/${level}_nominal.spef
