# ============================================================
# backend_views.tcl    Routed partition abstract and timing view
# ============================================================

source flow/common/session.tcl
source flow/common/cut_resistance.tcl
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

# The view is timed on an extraction as sign-off makes it: the LEF's
# via resistances and the corner's capacitance scale. Up to run 018 it
# read the flow's SPEF, unscaled and with a tenth of the via resistance.
set_lef_cut_resistances
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/dxe_channel_$corner.nominal.spef
set scaled [scaled_spef $views/dxe_channel_$corner.nominal.spef $corner]
read_spef $scaled
file delete $views/dxe_channel_$corner.nominal.spef $scaled

write_timing_model -library_name dxe_channel_$corner $views/dxe_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dxe_channel.lef
}
