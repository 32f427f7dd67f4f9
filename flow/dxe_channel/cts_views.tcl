# ============================================================
# cts_views.tcl    Partition views after the clock tree, one corner
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build  $::env(BUILD)
set corner $::env(CORNER)
set views  $build/cts_views
file mkdir $views

read_libraries $sram_master $corner
read_db $build/4_cts.odb

# As for the routed views, but on the placement's parasitics: the tree's
# insertion delay is in the model, which the placed views lack.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_func.sdc
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name dxe_channel_$corner $views/dxe_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dxe_channel.lef
}
