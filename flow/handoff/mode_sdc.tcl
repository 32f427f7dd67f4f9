# ============================================================
# mode_sdc.tcl    Resolved constraints of one level and mode
# ============================================================

source flow/handoff/setup.tcl
set database $::env(DATABASE)
set mode $::env(MODE)

# The port budgets count from a register clock pin chosen on the
# extracted slow corner, which write_sdc gives as the reference pin.
read_corner slow
read_db $database/6_final.odb
read_spef $out/${level}_slow.spef
set ::clock_tree_built 1
read_mode_sdc $mode

write_sdc -no_timestamp -digits 4 $out/${level}_$mode.sdc
