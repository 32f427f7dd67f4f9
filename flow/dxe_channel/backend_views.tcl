# ============================================================
# backend_views.tcl    Routed partition abstract and timing view
# ============================================================

source flow/common/session.tcl
source $::env(SETTINGS)
set build  $::env(BUILD)
set corner $::env(CORNER)
set views  $::env(VIEWS)
file mkdir $views

read_libraries $sram_master $corner
read_db $build/6_final.odb

# The view's SDC leaves the clock port undriven, because the model
# would count the driver's delay into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints sdc/dxe_channel_func.sdc
read_spef $build/6_final.spef

write_timing_model -library_name dxe_channel_$corner $views/dxe_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dxe_channel.lef
}
