# ============================================================
# scan.tcl    Scan flip-flop swap ahead of the power grid
# ============================================================

source flow/dxe_top/setup.tcl

read_stage floorplan
read_top_sdc

# Every flip-flop of the top becomes its scan equivalent, except the
# test access port's, which stays out of the chains.
set scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set tap_flops {}
foreach cell [all_registers -clock tck -cells] {
  lappend tap_flops [[sta::sta_to_db_inst $cell] getName]
}

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The scan twin has two more pins, so odb can't swap the master in place.
# The flop is made again under its own name with the same connections.
proc replace_flop {inst master} {
  global block scan_en
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  if {[$inst getName] in $tap_flops} {
    incr kept
    continue
  }
  replace_flop $inst [$db findMaster [dict get $scan_twin $master]]
  incr swapped
}

set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} continue
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] &&
      [$inst getName] ni $tap_flops} {
    lappend other "[$inst getName] ([$master getName])"
  }
}
if {[llength $other] > 0} {
  error "registers with no scan equivalent: [join $other {, }]"
}

set report [open $build/reports/scan_swap.txt w]
puts $report [format "%-28s %6d" "scan flip-flops" $swapped]
puts $report [format "%-28s %6d" "clocked by tck, unscanned" $kept]
close $report
puts "scan: $swapped flip-flops swapped, $kept left on tck"

write_stage scan
