# ============================================================
# estimate_parasitics.tcl    Netlist and estimated SPEF of a database
# ============================================================

# For databases that have no extracted SPEF yet. The wires are
# estimated from the placement with the platform's layer values, so
# every figure timed on them is an estimate.

set database $::env(ODB)
set output   $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![file isfile $database]} {
  puts "estimate_parasitics: missing database $database"
  exit 2
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $database
source $platform/setRC.tcl
file mkdir [file dirname $output]
write_verilog ${output}_odb.v

# A net that shares its name with an instance loses its internal SPEF
# nodes in OpenSTA, which reads NAME:1 as a pin of the instance. Such
# nets are renamed here, in this session only, so that the estimate
# stays whole. The flat check reports them in a final SPEF.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "estimate_parasitics: $renamed nets renamed apart from instances"

write_verilog $output.v
estimate_parasitics -placement -spef_file $output.spef
