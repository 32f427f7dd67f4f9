# ============================================================
# timing_model.tcl    Liberty view of one level at one corner
# ============================================================

source flow/handoff/setup.tcl
set database $::env(DATABASE)
set corner $::env(CORNER)

read_corner $corner
read_db $database/6_final.odb

# The view's SDC leaves the clock ports undriven, because the model
# would count the driver's delay into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_mode_sdc func
read_spef $out/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
