# ============================================================
# route_names.tcl    Net names and extraction ahead of the close stage
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build $::env(BUILD)

read_libraries $sram_master
read_db $build/5_route.odb

# The SRAM feed and pin buffers and their output nets share names, and
# a net named like an instance loses its parasitics in the timer, so
# such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from their instances: $renamed"

# The database is written ahead of the extraction, which leaves wires
# at off-grid pins that the router then refuses (DRT-1010 on the SRAM
# pin nets, run 008). The close stage reads both and extracts nothing
# before its own detailed route.
write_db $build/5_named.odb
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_named.spef
