# ============================================================
# mode_sdc.tcl    Resolved constraints of one mode and corner
# ============================================================

source flow/handoff/setup.tcl
set database $::env(DATABASE)
set mode     $::env(MODE)
set corner   $::env(CORNER)

# The port budgets count from the register clock pin nearest the mean
# arrival, which sign-off chooses at each corner on its own extraction.
# One file for each corner keeps the pin that sign-off timed with.
read_corner $corner
read_db $database/6_final.odb
read_spef $out/${level}_$corner.spef
set ::clock_tree_built 1
read_mode_sdc $mode

write_sdc -no_timestamp -digits 4 $out/${level}_${mode}_$corner.sdc
