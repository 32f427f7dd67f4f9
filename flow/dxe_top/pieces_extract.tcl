# ============================================================
# pieces_extract.tcl    Extraction of a routed database, for the
#                       pieces check of eco_final.tcl
# ============================================================

# Run in a session of its own: the extraction orders every net's wires
# into a tree from its driver and writes them back, and the detailed
# router then refused some of those wires (DRT-1010, a non-orthogonal
# wire, seen in a trial on run 020's eco_final database). The database
# that the stage goes on with is never extracted before it is written.

source flow/common/cut_resistance.tcl
read_db $::env(DB)
set_lef_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
