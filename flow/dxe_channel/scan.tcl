# ============================================================
# scan.tcl    Channel partition scan flip-flop replacement
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build $::env(BUILD)

read_libraries $sram_master
read_db $build/2_floorplan.odb
read_constraints sdc/dxe_channel_flow.sdc

# Swapped ahead of the power grid, because scan_replace crashes on
# IHP once the grid is built. Chains are stitched after placement.
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flip-flops have no scan twin, first [lindex $plain 0]"
}

write_db $build/2_scan.odb
